diff --git a/model/gen_cases.py b/model/gen_cases.py
index 033aa1f..5b055dc 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@ sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 import grs_model  # noqa: E402
 import scenario  # noqa: E402
-from grs_model.config import from_words  # noqa: E402
+from grs_model.config import from_words, identity  # noqa: E402
 from grs_model.decoder import amp_mismatch  # noqa: E402
 from grs_model.detect import envelope  # noqa: E402
 from grs_model.fixed import rne_shift, saturate_unsigned  # noqa: E402
@@ -550,6 +550,7 @@ def main():
     parser.add_argument("--only", nargs="*", choices=sorted(CASES))
     parser.add_argument("--verbose", action="store_true", help="list every reply")
     args = parser.parse_args()
+    write_lines(args.out / "identity.hex", [identity(grs_model.LANE_COUNT)], 8)
     for name in args.only or CASES:
         begin = time.time()
         case, beats, events, result, window = build(name)
diff --git a/model/grs_model/config.py b/model/grs_model/config.py
index 92331f3..a96a814 100644
--- a/model/grs_model/config.py
+++ b/model/grs_model/config.py
@@ -16,6 +16,9 @@ OFFSETS = {
 
 PRESETN = "presetn"
 
+# release in bits 7:0 of the ID register, as two BCD digits
+RELEASE = 0x12
+
 # cycles from the start of an APB write to the loaded shadow (two pclk cycles of access
 # and the toggle synchronizer); events sit in quiet stretches, so the value is not critical
 SHADOW_LOAD_DELAY = 16
@@ -37,6 +40,11 @@ def store(registers, offset, value):
     return registers._replace(**{name: value})
 
 
+def identity(lane_count):
+    """The ID register: 0x4752, the lane count and the release."""
+    return 0x4752_0000 | lane_count << 8 | RELEASE
+
+
 def from_words(words):
     """The five words of config.hex, in offset order, as written over APB."""
     registers = RESET
diff --git a/model/tests/test_cases.py b/model/tests/test_cases.py
index 799910a..0a582a9 100644
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -3,6 +3,8 @@ import pathlib
 import pytest
 
 import gen_cases
+import grs_model
+from grs_model.config import identity
 
 CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
 WIDTHS = {"case.hex": 8, "config.hex": 8, "beats.hex": 13, "events.hex": 20, "replies.hex": 16,
@@ -34,3 +36,7 @@ def test_committed_case_is_current(name):
     assert events == [cycle << 48 | offset << 32 | value for cycle, offset, value in expected_events]
     assert header[4:] == list(window)
     assert len(beats) <= 45000 or name in ("ring_full", "ring_gap")
+
+
+def test_committed_identity_is_current():
+    assert (CASES / "identity.hex").read_text() == f"{identity(grs_model.LANE_COUNT):08x}\n"
diff --git a/model/tests/test_config.py b/model/tests/test_config.py
index 123ebea..651333c 100644
--- a/model/tests/test_config.py
+++ b/model/tests/test_config.py
@@ -1,6 +1,6 @@
 import grs_model
 import scenario
-from grs_model.config import PRESETN, RESET, SHADOW_LOAD_DELAY, from_words, store
+from grs_model.config import PRESETN, RESET, SHADOW_LOAD_DELAY, from_words, identity, store
 from grs_model.core import Core
 
 
@@ -54,3 +54,8 @@ def test_register_stores():
     assert store(RESET, 0x004, 0xFFFFFFFF).det_threshold == 0xFFFFFFF
     assert store(RESET, 0x014, 7).tolerance == 3
     assert store(RESET, 0x100, 7) == RESET
+
+
+def test_identity_gives_lanes_and_release():
+    assert identity(3) == 0x4752_0312
+    assert identity(4) == 0x4752_0412
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 7c7056c..2ec3571 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -24,7 +24,8 @@ module apb_registers #(
   output logic [1:0]       tolerance
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4752_0000 + 32'(256 * LANE_COUNT + 1);
+  localparam logic [7:0]  RELEASE = 8'h12;
+  localparam logic [31:0] ID_VALUE = {16'h4752, 8'(LANE_COUNT), RELEASE};
   localparam logic [27:0] THRESHOLD_RESET = 28'h0100000;
   localparam logic [15:0] MATCH_RESET = 16'he666;
   localparam logic [15:0] OVERLAP_RESET = 16'h8000;
diff --git a/tb/tb_garble_resolver.sv b/tb/tb_garble_resolver.sv
index 891cd07..9bd44e3 100644
--- a/tb/tb_garble_resolver.sv
+++ b/tb/tb_garble_resolver.sv
@@ -749,11 +749,10 @@ module tb_garble_resolver;
   task automatic check_identity();
     logic [31:0] id;
     logic [31:0] value;
-    int lanes;
+    logic [31:0] expected_id[1];
+    $readmemh({case_root, "/identity.hex"}, expected_id);
     read_config_register(AddrId, id);
-    lanes = int'(id[15:8]);
-    expect_true($sformatf("ID 0x%08h has the form 0x4752_0000 + 256 LANE_COUNT + 1", id),
-                id[31:16] == 16'h4752 && id[7:0] == 8'h01 && lanes >= 2 && lanes <= 5);
+    expect_equal("ID against the model", id, expected_id[0]);
     for (int i = 0; i < 5; i++) begin
       read_config_register(config_address(i), value);
       expect_equal($sformatf("reset value of 0x%03h", config_address(i)), value, reset_config(i));
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 41cc6d3..92c063f 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -43,6 +43,9 @@ File              Content
                   after the drain, in address order
 ================  ==========================================================
 
+The folder also holds ``identity.hex``, one value of 8 digits: the ID
+register that the model gives for the block as built.
+
 Traffic cycle 0 is the first cycle after the configuration writes have been
 applied (STATUS bit 1 clear, then 16 cycles). A write in ``events.hex``
 starts in its traffic cycle. Every event lies in a quiet stretch, with no
diff --git a/tests/reset_x/reset_x_tb.sv b/tests/reset_x/reset_x_tb.sv
index a421699..28c6383 100644
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -7,7 +7,7 @@ module reset_x_tb;
   localparam int CheckCycles = 200;
   localparam int ApbWaitLimit = 16;
   localparam logic [127:0] EventPattern = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
-  localparam logic [31:0] IdValue = 32'h4752_0301;
+  localparam logic [31:0] IdValue = 32'h4752_0312;
 
   localparam logic [11:0] AddrId = 12'h000;
   localparam logic [11:0] AddrSamples = 12'h100;
diff --git a/tests/unit/apb_registers_tb.sv b/tests/unit/apb_registers_tb.sv
index 938e526..0ffe0e4 100644
--- a/tests/unit/apb_registers_tb.sv
+++ b/tests/unit/apb_registers_tb.sv
@@ -153,7 +153,7 @@ module apb_registers_tb;
     repeat (3) @(posedge pclk);
 
     // reset values and identification
-    read_register(12'h000, 32'h4752_0401, 1'b0);
+    read_register(12'h000, 32'h4752_0412, 1'b0);
     read_register(12'h004, 32'h0010_0000, 1'b0);
     read_register(12'h008, 32'h0000_e666, 1'b0);
     read_register(12'h00c, 32'h0000_8000, 1'b0);
@@ -187,7 +187,7 @@ module apb_registers_tb;
     read_register(12'h01c, 32'h0, 1'b0);
     read_register(12'h124, 32'h0, 1'b0);
     read_register(12'hffc, 32'h0, 1'b0);
-    read_register(12'h000, 32'h4752_0401, 1'b0);
+    read_register(12'h000, 32'h4752_0412, 1'b0);
 
     // shadow loads, applied at a sample boundary with no window open
     wait_loaded();
diff --git a/tests/unit/garble_resolver_smoke_tb.sv b/tests/unit/garble_resolver_smoke_tb.sv
index 2e10aaa..2ef243e 100644
--- a/tests/unit/garble_resolver_smoke_tb.sv
+++ b/tests/unit/garble_resolver_smoke_tb.sv
@@ -138,7 +138,7 @@ module garble_resolver_smoke_tb;
     presetn = 1'b1;
     repeat (3) @(posedge pclk);
     apb_read(12'h000, value, error);
-    if (value != 32'h4752_0301 || error) begin
+    if (value != 32'h4752_0312 || error) begin
       $error("ID reads %08x", value);
       errors++;
     end
