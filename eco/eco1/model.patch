--- a/model/ccmodel.py
+++ b/model/ccmodel.py
@@ -42,7 +42,7 @@
 # color_corrector has 8 segments a curve and color_corrector_seg16 has 16. The package's default gives the count
 # unless CC_SEGMENTS is set in the environment or set_segments() picks the other level.
 ID_VARIANTS = {8: 0x00, 16: 0x10}
-ID_REVISION = 0x01
+ID_REVISION = 0x02
 
 
 def id_value(segments):
@@ -243,12 +243,17 @@
         return self.segment_of(addr) is not None
 
     # RING ACCESS
-    def write(self, addr, value):
-        """Write one ring payload word. Returns the status mask bits it causes (address fault or 0)."""
+    def write(self, addr, value, frozen=False):
+        """Write one ring payload word, with frozen set while a commit or the defaults are pending. Returns the
+        status mask bits it causes (address fault, write refused or 0)."""
         value &= 0xFFFF_FFFF
         if not self.writable(addr):
             self.raw[ADDR_ERRORS] |= 1 << ERROR_BITS.index('bad_address')
             return STATUS_ADDRESS_FAULT
+        # ERRORS holds no shadow value, so its clear is taken while the shadow registers are frozen.
+        if frozen and addr != ADDR_ERRORS:
+            self.raw[ADDR_ERRORS] |= 1 << ERROR_BITS.index('write_refused')
+            return STATUS_WRITE_REFUSED
         located = self.segment_of(addr)
         if located is not None:
             curve_index, segment, field = located
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -296,11 +296,7 @@
         frozen = self.pending or self.defaults_pending
         if op == cc.OP_REG_WRITE:
             for k, word in enumerate(payload):
-                if frozen and self.shadow.writable((addr + k) & 0xFFFF):
-                    status |= cc.STATUS_WRITE_REFUSED
-                    self.error('write_refused')
-                else:
-                    status |= self.shadow.write((addr + k) & 0xFFFF, word)
+                status |= self.shadow.write((addr + k) & 0xFFFF, word, frozen=bool(frozen))
         elif op == cc.OP_REG_READ:
             for k in range(len(payload)):
                 self.shadow.status = self.status()
@@ -683,6 +679,7 @@
     streaming = case.v_mark()
     case.r_wait(streaming)
     case.write(cc.ADDR_GAIN, [3000, 6000, 4096])
+    case.write(cc.segment_address(0, 0), [0x1_0000, 100, 200, 300])
     case.r_packet(cc.OP_COMMIT_AT_FRAME, 0)
     case.write(cc.ADDR_LIFT, [1, 2, 3])
     case.write(0x000F, [1, 2])
@@ -692,6 +689,24 @@
     case.r_packet(cc.OP_LATTICE_READ, cc.lattice_address(1, 2))
     case.r_packet(cc.OP_COMMIT_AT_FRAME, 0)
     case.read(cc.ADDR_STATUS, masks=[COMMIT_PENDING | CORE_READY | DEFAULTS_PENDING])
+
+    # ERRORS takes a clear meanwhile, also at the head of a packet that goes on to CONTROL and NORM_BLACK, whose
+    # words are refused. Of the writable addresses, NORM_BLACK[2], MATRIX[2] and SEG_SLOPE of curve 0, segment 0 each
+    # differ from ERRORS in one address bit, and are refused too.
+    case.read(cc.ADDR_ERRORS)
+    spanning = [ERROR['lattice_refused'] | ERROR['write_refused']] + [case.rng.getrandbits(32) for _ in range(32)]
+    spanning[cc.ADDR_CONTROL - cc.ADDR_ERRORS] = 0x00
+    spanning[cc.ADDR_NORM_BLACK - cc.ADDR_ERRORS:] = [0x0ABC, 0x0BCD, 0x0CDE]
+    case.write(cc.ADDR_ERRORS, spanning)
+    case.read(cc.ADDR_ERRORS)
+    case.read(cc.ADDR_CONTROL)
+    case.read(cc.ADDR_NORM_BLACK, 3)
+    case.write(cc.ADDR_MATRIX, [-1000, 2000, -3000])
+    case.write(cc.segment_address(0, 0, 2), 0x7777)
+    case.read(cc.ADDR_MATRIX, 3)
+    case.read(cc.segment_address(0, 0), 4)
+    case.write(cc.ADDR_ERRORS, ERROR['bad_address'] | ERROR['commit_refused'])
+    case.read(cc.ADDR_ERRORS)
     refusals_sent = case.r_mark()
     case.v_frame(case.random_pixels(2 * 256), 64)
     case.v_wait(refusals_sent)
@@ -771,20 +786,27 @@
     case.v_idle(12)
     case.v_frame(case.random_pixels(64), 32)
 
-    # Ring reset after the start of frame has begun loading: the commit completes
+    # Ring reset after the start of frame has begun loading: the commit completes. The start of frame is taken about
+    # 20 ns after the status word and the ring reset is asserted at about the same time, so the beat has begun
+    # loading well before the reset's cancel reaches the core. The reset lasts two cycles, so that the defaults are
+    # still pending for six words after it.
     case.write_fields(lift_gain_fields((2500, 4096, 6000), (-100, 0, 100), control))
     case.r_packet(cc.OP_COMMIT_AT_FRAME, 0)
     armed = case.r_mark()
     case.v_wait(armed)
-    case.v_idle(COMMIT_LEAD)
+    case.v_delay(19000)
     case.load()
-    loading = case.v_frame(case.random_pixels(128), 32, mark_at=3)
-    case.r_wait(loading)
+    case.v_frame(case.random_pixels(128), 32)
+    case.r_idle(1)
     case.ring_reset()
-    case.r_idle(4)
+    case.r_idle(2)
     case.ring_release()
     case.r_idle(2)
-    case.write(cc.ADDR_LIFT, [5, 5, 5])
+
+    # Meanwhile ERRORS takes the clear of the address fault that the write to STATUS sets just before, and LIFT is
+    # refused in the last of those words
+    case.write(cc.ADDR_STATUS, [0, ERROR['bad_address']])
+    case.write(cc.ADDR_LIFT, [5])
     case.wait_commit_done()
     case.read(cc.ADDR_ERRORS)
     case.read(cc.ADDR_GAIN, 3)
--- a/model/test_ccmodel.py
+++ b/model/test_ccmodel.py
@@ -28,7 +28,7 @@
     return min(max(code, 16), 4079)
 
 
-ID_BY_SEGMENTS = {8: 0x4343_0001, 16: 0x4343_1001}
+ID_BY_SEGMENTS = {8: 0x4343_0002, 16: 0x4343_1002}
 
 
 @pytest.fixture
@@ -56,8 +56,16 @@
 
 def test_segments_from_package_or_environment():
     environment = {key: value for key, value in os.environ.items() if key != 'CC_SEGMENTS'}
-    assert model_segments(environment) == ['8', '0x43430001']
-    assert model_segments(dict(environment, CC_SEGMENTS='16')) == ['16', '0x43431001']
+    assert model_segments(environment) == ['8', '0x43430002']
+    assert model_segments(dict(environment, CC_SEGMENTS='16')) == ['16', '0x43431002']
+
+
+def test_id_follows_package():
+    text = (Path(cc.__file__).resolve().parent.parent / 'rtl' / 'cc_pkg.sv').read_text()
+    match = re.search(r"ID_VALUE = \(SEGMENTS == 16\) \? 32'h([0-9A-Fa-f_]+) : 32'h([0-9A-Fa-f_]+);", text)
+    assert match
+    assert int(match.group(1).replace('_', ''), 16) == cc.id_value(16)
+    assert int(match.group(2).replace('_', ''), 16) == cc.id_value(8)
 
 
 def test_levels_only():
@@ -76,7 +84,7 @@
 
 
 def test_set_segments(seg16):
-    assert cc.SEGMENTS == 16 and cc.ID_VALUE == 0x4343_1001
+    assert cc.SEGMENTS == 16 and cc.ID_VALUE == 0x4343_1002
     regs = cc.Registers()
     assert regs.read(cc.ADDR_CONFIG) == 16 | 39 << 8
     assert len(regs.tables[0]) == 16
@@ -148,6 +156,57 @@
     assert regs.write(cc.segment_address(0, 0, 3), 0) == 0
 
 
+# FROZEN SHADOW REGISTERS
+def flagged(*names):
+    regs = cc.Registers()
+    for name in names:
+        regs.raw[cc.ADDR_ERRORS] |= 1 << cc.ERROR_BITS.index(name)
+    return regs
+
+
+def test_errors_clear_taken_while_frozen():
+    regs = flagged('lattice_refused', 'commit_aborted', 'commit_refused')
+    mask = 1 << cc.ERROR_BITS.index('lattice_refused') | 1 << cc.ERROR_BITS.index('commit_refused')
+    assert regs.write(cc.ADDR_ERRORS, mask | 0xFFFF_FF80, frozen=True) == 0
+    assert regs.read(cc.ADDR_ERRORS) == 1 << cc.ERROR_BITS.index('commit_aborted')
+    assert not regs.error('write_refused')
+
+
+def test_errors_clear_of_write_refused_while_frozen():
+    regs = flagged('write_refused', 'bad_packet')
+    assert regs.write(cc.ADDR_ERRORS, 1 << cc.ERROR_BITS.index('write_refused'), frozen=True) == 0
+    assert regs.read(cc.ADDR_ERRORS) == 1 << cc.ERROR_BITS.index('bad_packet')
+
+
+@pytest.mark.parametrize('name', ['CONTROL', 'NORM_BLACK', 'NORM_GAIN', 'LIFT', 'GAIN', 'MATRIX', 'LUMA_LO',
+                                  'WINDOW_ENABLE', 'SEC_LIFT', 'SEC_GAIN', 'CLIP_LO', 'CLIP_HI'])
+def test_shadow_write_refused_while_frozen(name):
+    regs = cc.Registers()
+    base, count = cc.FIELD_BY_NAME[name][:2]
+    before = regs.read(base + count - 1)
+    assert regs.write(base + count - 1, before ^ 0x5, frozen=True) == cc.STATUS_WRITE_REFUSED
+    assert regs.read(base + count - 1) == before
+    assert regs.error('write_refused')
+    assert regs.write(base + count - 1, before ^ 0x5) == 0
+    assert regs.read(base + count - 1) != before
+
+
+def test_segment_write_refused_while_frozen():
+    regs = cc.Registers()
+    addr = cc.segment_address(4, cc.SEGMENTS - 1, 2)
+    assert regs.write(addr, 77, frozen=True) == cc.STATUS_WRITE_REFUSED
+    assert regs.read(addr) is None
+    assert regs.error('write_refused')
+
+
+def test_read_only_and_missing_while_frozen():
+    regs = cc.Registers()
+    for addr in (cc.ADDR_ID, cc.ADDR_STATUS, cc.ADDR_CONFIG, cc.ADDR_LATTICE_READ_DATA, 0x0004,
+                 cc.segment_address(0, cc.SEGMENTS)):
+        assert regs.write(addr, 0, frozen=True) == cc.STATUS_ADDRESS_FAULT
+    assert regs.read(cc.ADDR_ERRORS) == 1 << cc.ERROR_BITS.index('bad_address')
+
+
 def test_segment_addresses_per_level():
     base, derivative = cc.Registers(segments=8), cc.Registers(segments=16)
     for curve_index in range(cc.CURVES):
