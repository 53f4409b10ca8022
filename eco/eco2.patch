diff -ruN a/rtl/fpe_rate_controller.sv b/rtl/fpe_rate_controller.sv
--- a/rtl/fpe_rate_controller.sv
+++ b/rtl/fpe_rate_controller.sv
@@ -205,11 +205,13 @@
     if (rst) begin
       pack_valid <= 1'b0;
       status_overrun_set <= 1'b0;
+      status_guard_set <= 1'b0;
       line_cut <= 1'b0;
       block_first <= 1'b0;
     end else begin
       pack_valid <= choose;
       status_overrun_set <= choose && cut && !line_cut;
+      status_guard_set <= choose && guard_next;
       if (start_line) begin
         line_cut <= 1'b0;
         block_first <= 1'b1;
@@ -269,9 +271,6 @@
     end
   end
 
-  // The guard's flag is reserved in this revision
-  assign status_guard_set = 1'b0;
-
   // The state written in a choice cycle must be the state read by the very
   // next cycle, so the loop cannot stretch over extra register stages. The
   // terms taken from the state must be up to date at every choice.
diff -ruN a/rtl/fpe_reg_file.sv b/rtl/fpe_reg_file.sv
--- a/rtl/fpe_reg_file.sv
+++ b/rtl/fpe_reg_file.sv
@@ -34,7 +34,7 @@
 );
 
   localparam int STEP_FIELDS = NUM_QUANTIZERS - 1;
-  localparam logic [31:0] ID_VALUE = 32'h4650_0110 | 32'(NUM_QUANTIZERS);
+  localparam logic [31:0] ID_VALUE = 32'h4650_0130 | 32'(NUM_QUANTIZERS);
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL = 16'h0001;
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import fpe_model as fm  # noqa: E402
 
-REVISION = 1
+REVISION = 2
 
 SEPARATOR = 0xFFFFFFFFFFFFFFFE
 END_OF_LINES = 0xFFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/assertion_bad/rate_controller_state_lag.py b/tests/cases/assertion_bad/rate_controller_state_lag.py
--- a/tests/cases/assertion_bad/rate_controller_state_lag.py
+++ b/tests/cases/assertion_bad/rate_controller_state_lag.py
@@ -1,4 +1,4 @@
-# expect: fpe_rate_controller.sv:315: Assertion failed
+# expect: fpe_rate_controller.sv:314: Assertion failed
 # The bits left, allowance and position are written one cycle after the choice, so the rate-control loop takes two cycles instead of one.
 import pathlib
 import shutil
diff -ruN a/tests/cases/bitpos.sts b/tests/cases/bitpos.sts
--- a/tests/cases/bitpos.sts
+++ b/tests/cases/bitpos.sts
@@ -1 +1 @@
-00000000
+00000002
diff -ruN a/tests/cases/budget_mid.scn b/tests/cases/budget_mid.scn
--- a/tests/cases/budget_mid.scn
+++ b/tests/cases/budget_mid.scn
@@ -166,5 +166,5 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000000
diff -ruN a/tests/cases/budget_mid.sts b/tests/cases/budget_mid.sts
--- a/tests/cases/budget_mid.sts
+++ b/tests/cases/budget_mid.sts
@@ -1 +1 @@
-00000000
+00000002
diff -ruN a/tests/cases/budget_min.scn b/tests/cases/budget_min.scn
--- a/tests/cases/budget_min.scn
+++ b/tests/cases/budget_min.scn
@@ -51,7 +51,7 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000003
 00000400
@@ -69,13 +69,13 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000002
 00000001
 00000002
 00000002
-00000000
+00000002
 00000001
 00000003
 00000101
@@ -90,7 +90,7 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000003
 00000400
@@ -133,11 +133,11 @@
 00000001
 00000002
 00000002
-00000000
+00000002
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000002
 00000002
@@ -162,11 +162,11 @@
 00000001
 00000002
 00000002
-00000000
+00000002
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000002
 00000002
@@ -198,7 +198,7 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000002
 00000003
@@ -231,7 +231,7 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000002
 00000003
@@ -266,5 +266,5 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000000
diff -ruN a/tests/cases/budget_min.sts b/tests/cases/budget_min.sts
--- a/tests/cases/budget_min.sts
+++ b/tests/cases/budget_min.sts
@@ -1 +1 @@
-00000000
+00000002
diff -ruN a/tests/cases/eco_bad/flag_clear_ignored.py b/tests/cases/eco_bad/flag_clear_ignored.py
--- a/tests/cases/eco_bad/flag_clear_ignored.py
+++ b/tests/cases/eco_bad/flag_clear_ignored.py
@@ -0,0 +1,18 @@
+# expect: read of 0x0002: 00000002, expected 00000000
+# run: budget_min
+# A write of 1 to STATUS bit 1 no longer clears GUARD.
+import pathlib
+import shutil
+import sys
+
+source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
+target.mkdir(parents=True, exist_ok=True)
+for file in source.glob("*.sv"):
+    shutil.copy(file, target)
+path = target / "fpe_reg_file.sv"
+text = path.read_text()
+
+old = "guard <= guard_set || (guard && !(status_write && write_data[1]));"
+if text.count(old) != 1:
+    sys.exit(f"flag_clear_ignored: expected one {old!r} in {path}")
+path.write_text(text.replace(old, "guard <= guard_set || guard;"))
diff -ruN a/tests/cases/eco_bad/flag_kept_in_reset.py b/tests/cases/eco_bad/flag_kept_in_reset.py
--- a/tests/cases/eco_bad/flag_kept_in_reset.py
+++ b/tests/cases/eco_bad/flag_kept_in_reset.py
@@ -0,0 +1,18 @@
+# expect: read of 0x0002: 00000002, expected 00000000
+# run: reset_core
+# The core reset no longer clears the GUARD bit, so a read in the first cycle after the reset still sees it.
+import pathlib
+import shutil
+import sys
+
+source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
+target.mkdir(parents=True, exist_ok=True)
+for file in source.glob("*.sv"):
+    shutil.copy(file, target)
+path = target / "fpe_reg_file.sv"
+text = path.read_text()
+
+old = "      overrun <= 1'b0;\n      guard <= 1'b0;\n"
+if text.count(old) != 1:
+    sys.exit(f"flag_kept_in_reset: expected one {old!r} in {path}")
+path.write_text(text.replace(old, "      overrun <= 1'b0;\n"))
diff -ruN a/tests/cases/eco_bad/flag_removed.py b/tests/cases/eco_bad/flag_removed.py
--- a/tests/cases/eco_bad/flag_removed.py
+++ b/tests/cases/eco_bad/flag_removed.py
@@ -0,0 +1,18 @@
+# expect: read of 0x0002: 00000000, expected 00000002
+# run: budget_min
+# The rate controller never raises the GUARD set, so STATUS bit 1 stays 0 while the guard engages.
+import pathlib
+import shutil
+import sys
+
+source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
+target.mkdir(parents=True, exist_ok=True)
+for file in source.glob("*.sv"):
+    shutil.copy(file, target)
+path = target / "fpe_rate_controller.sv"
+text = path.read_text()
+
+old = "      status_guard_set <= choose && guard_next;\n"
+if text.count(old) != 1:
+    sys.exit(f"flag_removed: expected one {old!r} in {path}")
+path.write_text(text.replace(old, "      status_guard_set <= 1'b0;\n"))
diff -ruN a/tests/cases/eco_bad/guard_assertion.py b/tests/cases/eco_bad/guard_assertion.py
--- a/tests/cases/eco_bad/guard_assertion.py
+++ b/tests/cases/eco_bad/guard_assertion.py
@@ -1,4 +1,4 @@
-# expect: fpe_rate_controller.sv:305: Assertion failed
+# expect: fpe_rate_controller.sv:304: Assertion failed
 # run: budget_mid
 # assertions: on
 # The fit test no longer looks at the guard, so a block that the guard should force to the last candidate takes the lowest one that fits, and the guard assertion trips.
diff -ruN a/tests/cases/reg_snapshot.sts b/tests/cases/reg_snapshot.sts
--- a/tests/cases/reg_snapshot.sts
+++ b/tests/cases/reg_snapshot.sts
@@ -1 +1 @@
-00000000
+00000002
diff -ruN a/tests/cases/reset_core.scn b/tests/cases/reset_core.scn
--- a/tests/cases/reset_core.scn
+++ b/tests/cases/reset_core.scn
@@ -236,7 +236,7 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000001
 00000002
@@ -278,7 +278,7 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000001
 00000002
diff -ruN a/tests/cases/reset_core.sts b/tests/cases/reset_core.sts
--- a/tests/cases/reset_core.sts
+++ b/tests/cases/reset_core.sts
@@ -1 +1 @@
-00000000
+00000002
diff -ruN a/tests/cases/reset_defaults.scn b/tests/cases/reset_defaults.scn
--- a/tests/cases/reset_defaults.scn
+++ b/tests/cases/reset_defaults.scn
@@ -1,7 +1,7 @@
 // Generated by model/gen_cases.py, do not edit
 00000002
 00000000
-46500112
+46500132
 00000002
 00000001
 00000F00
@@ -244,7 +244,7 @@
 00000000
 00000002
 00000000
-46500112
+46500132
 00000001
 00000002
 00000003
@@ -406,7 +406,7 @@
 00000007
 00000002
 00000000
-46500112
+46500132
 00000002
 00000001
 00000006
diff -ruN a/tests/cases/reset_reg.scn b/tests/cases/reset_reg.scn
--- a/tests/cases/reset_reg.scn
+++ b/tests/cases/reset_reg.scn
@@ -62,7 +62,7 @@
 00000008
 00000000
 00000002
-00000000
+00000002
 00000006
 00000001
 000005DC
@@ -77,7 +77,7 @@
 00000007
 00000002
 00000002
-00000000
+00000002
 00000001
 00000002
 00000002
diff -ruN a/tests/cases/short_frames.sts b/tests/cases/short_frames.sts
--- a/tests/cases/short_frames.sts
+++ b/tests/cases/short_frames.sts
@@ -1 +1 @@
-00000000
+00000002
diff -ruN a/tests/unit/control/tb_reg_port.sv b/tests/unit/control/tb_reg_port.sv
--- a/tests/unit/control/tb_reg_port.sv
+++ b/tests/unit/control/tb_reg_port.sv
@@ -151,7 +151,7 @@
   int          addresses[$];
 
   function automatic void model_reset();
-    model[16'h0000] = 32'h4650_0110 | NUM_QUANTIZERS;
+    model[16'h0000] = 32'h4650_0130 | NUM_QUANTIZERS;
     model[16'h0001] = 3840;
     model[16'h0002] = 0;
     model[16'h0003] = 1024;
