--- a/rtl/cc_pkg.sv
+++ b/rtl/cc_pkg.sv
@@ -125,6 +125,6 @@
   localparam logic [15:0] ADDR_CURVES = 16'h1000;        // + curve * 0x80 + segment * 4 + field
 
   // ID: [31:16] 0x4343, [15:8] the variant (0x00 at 8 segments, 0x10 at 16), [7:0] the revision
-  localparam logic [31:0] ID_VALUE = (SEGMENTS == 16) ? 32'h4343_1001 : 32'h4343_0001;
+  localparam logic [31:0] ID_VALUE = (SEGMENTS == 16) ? 32'h4343_1002 : 32'h4343_0002;
 
 endpackage
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -101,11 +101,15 @@
   assign write_word = payload & ~packet_fault & (op == OP_REG_WRITE);
   assign read_word = payload & ~packet_fault & (op == OP_REG_READ);
   assign word_address_fault = (write_word & ~reg_writable) | (read_word & ~reg_exists);
-  assign word_write_refused = write_word & reg_writable & shadow_frozen;
+  // ERRORS holds no shadow value, so its clear is taken while the shadow registers are frozen.
+  logic write_frozen;
+
+  assign write_frozen = shadow_frozen & (address != ADDR_ERRORS);
+  assign word_write_refused = write_word & reg_writable & write_frozen;
 
   assign reg_address = address;
   assign reg_wdata = in_data;
-  assign reg_write = write_word & reg_writable & ~shadow_frozen;
+  assign reg_write = write_word & reg_writable & ~write_frozen;
 
   assign lattice_payload = payload & ~packet_fault & (op == OP_LATTICE_WRITE);
   assign lattice_index = count[1:0];
