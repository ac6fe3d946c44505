--- a/tb/color_corrector_tb.sv
+++ b/tb/color_corrector_tb.sv
@@ -13,7 +13,9 @@
 module color_corrector_tb;
 
   localparam int SEGMENTS = `CC_SEGMENTS;
-  localparam string CASES = (SEGMENTS == 16) ? "tests/cases/seg16/" : "tests/cases/";
+  // The change eco1 runs the programs that its patched model writes into each level's copy. +cases=FOLDER/ runs
+  // another set, such as the release's.
+  localparam string ECO_CASES = (SEGMENTS == 16) ? "build/seg16/eco1/tests/cases/seg16/" : "build/eco1/tests/cases/";
 
   // PROGRAM FORMAT
   localparam int VIDEO_WORDS = 32768;
@@ -125,6 +127,7 @@
 
   // PROGRAMS
   string test;
+  string cases;
   logic [159:0] video_program [VIDEO_WORDS];
   logic [127:0] ring_program [RING_WORDS];
   int video_mark = 0;
@@ -411,11 +414,12 @@
       $display("BENCH FAIL");
       $finish;
     end
-    $readmemh({CASES, test, "_video.hex"}, video_program);
-    $readmemh({CASES, test, "_ring.hex"}, ring_program);
+    if (!$value$plusargs("cases=%s", cases)) cases = ECO_CASES;
+    $readmemh({cases, test, "_video.hex"}, video_program);
+    $readmemh({cases, test, "_ring.hex"}, ring_program);
     if (video_program[0][159:156] !== OP_HEADER || video_program[0][31:0] !== MAGIC ||
         ring_program[0][127:124] !== OP_HEADER || ring_program[0][31:0] !== MAGIC) begin
-      $display("ERROR %s%s_video.hex or _ring.hex is missing or not a case file", CASES, test);
+      $display("ERROR %s%s_video.hex or _ring.hex is missing or not a case file", cases, test);
       $display("BENCH FAIL");
       $finish;
     end
