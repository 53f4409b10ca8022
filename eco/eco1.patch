diff -ruN a/rtl/fpe_rate_controller.sv b/rtl/fpe_rate_controller.sv
--- a/rtl/fpe_rate_controller.sv
+++ b/rtl/fpe_rate_controller.sv
@@ -4,7 +4,9 @@
 // taken from the line state in the cycle after it changes, and the quantizers
 // register the fit test with their codes. The choice cycle then only adds one
 // term per candidate and steers muxes, and the loop from one block's state to
-// the next closes within the block's four cycles.
+// the next closes within the block's four cycles. Near the end of a line the
+// guard clears the fit test, so every remaining block takes the last candidate
+// and the line cannot pass its limit.
 
 module fpe_rate_controller
   import fpe_pkg::*;
@@ -73,6 +75,7 @@
   // the channel widths) fits when 4 n <= allowance, that is when S is at
   // most (allowance - 64) / 32. The quantizers compare their width sums with
   // that limit as they register them.
+  logic        guard_next;
   logic        fit_any_next;
   logic [4:0]  fit_limit_next;
   logic [19:0] allowance_code_next;
@@ -83,7 +86,11 @@
   always_comb begin
     logic [17:0] above;
     above = allowance - 18'd64;
-    fit_any_next = allowance >= 18'd64;
+
+    // The guard condition bits_left < 256 + 64 x blocks_left holds exactly when
+    // bits_left[15:6] < blocks_left + 4, because the six bits below are under 64.
+    guard_next = {6'b0, bits_left[15:6]} < {8'b0, blocks_left} + 16'd4;
+    fit_any_next = allowance >= 18'd64 && !guard_next;
     fit_limit_next = (above[17:5] > 13'd31) ? 5'd31 : above[9:5];
     allowance_code_next = {2'b0, allowance} + {10'b0, budget_minus_one} - 20'd64;
     allowance_fill_next = {2'b0, allowance} + {10'b0, budget_minus_one} - 20'd256 + {12'b0, position, 2'b0};
@@ -292,6 +299,13 @@
       end
       if (choose && cut && !line_cut)
         assert (block_last);
+
+      // A guarded block takes the last candidate, for its state and for every eighth of its code
+      if (choose && guard_next) begin
+        assert (select == N'(1) << (N - 1));
+        for (int k = 0; k < 8; k++)
+          assert (code_select[k] == N'(1) << (N - 1));
+      end
     end
   end
 
diff -ruN a/rtl/fpe_reg_file.sv b/rtl/fpe_reg_file.sv
--- a/rtl/fpe_reg_file.sv
+++ b/rtl/fpe_reg_file.sv
@@ -34,7 +34,7 @@
 );
 
   localparam int STEP_FIELDS = NUM_QUANTIZERS - 1;
-  localparam logic [31:0] ID_VALUE = 32'h4650_0100 | 32'(NUM_QUANTIZERS);
+  localparam logic [31:0] ID_VALUE = 32'h4650_0110 | 32'(NUM_QUANTIZERS);
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL = 16'h0001;
diff -ruN a/tb/fpe_encoder_tb.sv b/tb/fpe_encoder_tb.sv
--- a/tb/fpe_encoder_tb.sv
+++ b/tb/fpe_encoder_tb.sv
@@ -129,6 +129,7 @@
   int error_count = 0;
   string first_error = "";
   string test_name = "";
+  string case_folder = "tests/cases/";
   logic workload = 1'b0;
 
   logic run_finished = 1'b0;
@@ -217,7 +218,7 @@
     int frame;
     logic [63:0] word;
 
-    base = {"tests/cases/", test_name};
+    base = {case_folder, test_name};
     for (int i = 0; i < SCENARIO_WORDS; i++)
       scenario[i] = 32'h0;
     for (int i = 0; i < EXPECTED_WORDS; i++)
@@ -285,6 +286,7 @@
     case (command)
       32'd1, 32'd2, 32'd5, 32'd6: return 3;
       32'd3: return 8;
+      32'd8: return 4;
       32'd4: return 2;
       default: return 1;
     endcase
@@ -309,7 +311,7 @@
     while (position < SCENARIO_WORDS && scenario[position] != 32'd0) begin
       command = scenario[position];
       case (command)
-        32'd1, 32'd2, 32'd6: extra_cycles += 200;
+        32'd1, 32'd2, 32'd6, 32'd8: extra_cycles += 200;
         32'd3: begin
           input_cycles += longint'(scenario[position + 1] / 2) * scenario[position + 2] + 100;
           if (frame < frames_expected)
@@ -495,6 +497,21 @@
   logic abort_pending = 1'b0;
   logic request_at_core_reset = 1'b0;
 
+  // Access performed right after the next reset
+  logic reset_access_armed = 1'b0;
+  logic reset_access_write = 1'b0;
+  logic [15:0] reset_access_address = '0;
+  logic [31:0] reset_access_data = '0;
+  logic reset_access_busy = 1'b0;
+
+  task automatic reset_access();
+    reset_access_busy = 1'b1;
+    register_access(reset_access_write, reset_access_address, reset_access_data, !reset_access_write,
+                    reset_access_data);
+    reset_access_armed = 1'b0;
+    reset_access_busy = 1'b0;
+  endtask
+
   // Output checking state
   logic [$bits(frame_record_t)-1:0] frame_records [$];
   frame_record_t open_frame = '0;
@@ -957,10 +974,18 @@
         #0.3;
         request_at_core_reset = reg_req;
         rst_core_n = 1'b0;
+
+        // The request goes up during the reset, so the core performs it in the first cycle after the release.
+        if (reset_access_armed)
+          fork
+            reset_access();
+          join_none
         repeat (CORE_RESET_CYCLES) @(posedge clk_core);
         #0.3;
         rst_core_n = 1'b1;
         abort_pending = 1'b1;
+        #0;
+        wait (!reset_access_busy);
       end else begin
         // A read of ID is left in flight so that the reset withdraws it.
         @(posedge clk_reg);
@@ -975,6 +1000,8 @@
         repeat (REG_RESET_CYCLES) @(posedge clk_reg);
         #2.0;
         rst_reg_n = 1'b1;
+        if (reset_access_armed)
+          reset_access();
       end
       reset_request = 0;
       resets_done++;
@@ -991,6 +1018,8 @@
     logic [31:0] armed_at;
     stream_item_t next_item;
 
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases/";
     if ($value$plusargs("test=%s", test_name)) begin
       workload = test_name == "workload";
       load_case();
@@ -1100,6 +1129,15 @@
           armed_at = argument[1];
         end
 
+        32'd8: begin
+          if (reset_access_armed)
+            report_error("a second access is armed for the same reset");
+          reset_access_armed = 1'b1;
+          reset_access_write = argument[0][0];
+          reset_access_address = argument[1][15:0];
+          reset_access_data = argument[2];
+        end
+
         32'd7: begin
           wait (items_finished == items_pushed);
           target = expected_lines_before(current_section, frames_in_section);
@@ -1128,6 +1166,8 @@
       report_error($sformatf("%0d frames sent after the last core reset produced no packed line",
                              frame_records.size()));
 
+    if (reset_access_armed)
+      report_error("an access was armed for a reset that never came");
     if (status_present)
       register_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, status_words[0]);
     finish_run();
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,6 +12,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import fpe_model as fm  # noqa: E402
 
+REVISION = 1
+
 SEPARATOR = 0xFFFFFFFFFFFFFFFE
 END_OF_LINES = 0xFFFFFFFFFFFFFFFF
 SCENARIO_WORDS_MAX = 4096
@@ -69,13 +71,14 @@
     def __init__(self, name, num_quantizers):
         self.name = name
         self.words = []
-        self.model = fm.Encoder(num_quantizers)
+        self.model = fm.Encoder(num_quantizers, revision=REVISION)
         self.sections = []
         self.section_start = 0
         self.cycles = 0
         self.output_rate = 1.0
         self.input_gap = 0
         self.pending_reset = False
+        self.reset_access = None
 
     def write(self, addr, data):
         self.words += [1, addr, data]
@@ -86,10 +89,26 @@
         self.words += [2, addr, self.model.read(addr)]
         self.cycles += REGISTER_ACCESS_CYCLES
 
-    def frame(self, width, lines, gaze, content, seed):
+    def frame(self, width, lines, gaze, content, seed, before=()):
         gaze_x, gaze_y, gaze_ring = gaze
         self.words += [3, width, lines, gaze_x, gaze_y, gaze_ring, content, seed]
         first_line = len(self.model.lines)
+
+        # The accesses in before are sent once this frame has started and take
+        # effect ahead of its first block, so they may only read or clear
+        # status. They must land within the first packed line's input.
+        for addr, data in before:
+            if data is not None and addr != fm.ADDR_STATUS:
+                raise ValueError(f"{self.name}: only STATUS may be written while a frame starts")
+            if data is None:
+                self.read(addr)
+            else:
+                self.write(addr, data)
+
+        # A register-port reset leaves the registers alone, so its access is
+        # performed on the state before the frame, like the ones above
+        if self.reset_access is not None and not self.pending_reset:
+            self._reset_access()
         self.model.send_frame(content_frame(content, seed, width, lines), gaze)
 
         if self.pending_reset:
@@ -97,6 +116,8 @@
             self.section_start = len(self.model.lines)
             self.model.core_reset()
             self.pending_reset = False
+            if self.reset_access is not None:
+                self._reset_access()
 
         # Input and output overlap, so the slower side sets the frame's time
         beats = width // 2 * lines
@@ -128,6 +149,24 @@
     def reset_register_port(self, at):
         self.words += [6, 1, at]
 
+    # One register access in the first cycle after the next reset ends, armed
+    # ahead of the reset command. A read's expected value is filled in when
+    # the model performs it.
+    def access_after_reset(self, addr, data=None):
+        if self.reset_access is not None:
+            raise ValueError(f"{self.name}: one access per reset")
+        self.words += [8, 0 if data is None else 1, addr, 0 if data is None else data]
+        self.reset_access = (len(self.words) - 1, addr, data)
+        self.cycles += REGISTER_ACCESS_CYCLES
+
+    def _reset_access(self):
+        position, addr, data = self.reset_access
+        if data is None:
+            self.words[position] = self.model.read(addr)
+        else:
+            self.model.write(addr, data)
+        self.reset_access = None
+
     def wait(self):
         self.words += [7]
         self.cycles += FRAME_LATENCY_CYCLES
@@ -139,6 +178,8 @@
         return words + fm.expectation_words(self.model.lines[self.section_start:]) + [END_OF_LINES]
 
     def save(self, directory):
+        if self.reset_access is not None:
+            raise ValueError(f"{self.name}: an access is armed for a reset that never came")
         if self.model.frame_open:
             raise ValueError(f"{self.name}: the last frame is still open at the end")
         words = self.words + [0]
@@ -232,7 +273,8 @@
     s.read(fm.ADDR_STATUS)
 
     # At 257 words the slack never goes negative, so no line is cut there.
-    # A short noisy last line at the top budget passes its 4 x nb limit.
+    # A short noisy last line at the top budget would pass its 4 x nb limit,
+    # and the guard takes its last block instead of a cut.
     s.write(fm.ADDR_BUDGET, 1024)
     s.write(fm.ADDR_CONTROL, 33)
     s.frame(64, 33, CENTRE_ALL_FOVEA, NOISY, 0x55)
@@ -246,6 +288,55 @@
     s.read(fm.ADDR_STATUS)
     s.write(fm.ADDR_BUDGET, 1024)
     s.frame(64, 33, CENTRE_ALL_FOVEA, NOISY, 0x59)
+    s.wait()
+    guard_lines(s)
+
+
+# Below 260 words the bits left of a full line start under 256 + 64 x 255, so
+# the guard takes every line from its first block, flat ones too. GUARD reads 0
+# in the first revision whatever the guard does.
+def guard_lines(s):
+    s.write(fm.ADDR_STATUS, 3)
+    s.read(fm.ADDR_STATUS)
+    s.write(fm.ADDR_CONTROL, 2)
+    s.write(fm.ADDR_BUDGET, 257)
+    for steps, seed in ((1, 0x5A), (8, 0x5B)):
+        s.write(fm.ADDR_STEPS, steps)
+        s.frame(2048, 2, CENTRE_ALL_FOVEA, NOISY, seed, before=((fm.ADDR_STATUS, None),))
+        s.idle(1)
+        s.read(fm.ADDR_STATUS)
+        s.wait()
+        s.read(fm.ADDR_STATUS)
+        s.write(fm.ADDR_STATUS, fm.STATUS_GUARD)
+        s.read(fm.ADDR_STATUS)
+
+    # A clear while the first frame's guarded blocks go on, and the second
+    # frame's set it again
+    s.write(fm.ADDR_CONTROL, 1)
+    s.frame(2048, 1, CENTRE_ALL_FOVEA, NOISY, 0x5C)
+    s.frame(2048, 1, CENTRE_ALL_FOVEA, NOISY, 0x5D, before=((fm.ADDR_STATUS, fm.STATUS_GUARD),))
+    s.wait()
+    s.read(fm.ADDR_STATUS)
+
+    # Never engaged, then part way, and a short last line at both ends of the budget
+    s.write(fm.ADDR_STATUS, 3)
+    s.write(fm.ADDR_BUDGET, 300)
+    s.frame(2048, 1, CENTRE_ALL_FOVEA, FLAT, 0x25E)
+    s.wait()
+    s.read(fm.ADDR_STATUS)
+    s.write(fm.ADDR_STEPS, 1)
+    s.frame(2048, 1, CENTRE_ALL_FOVEA, NOISY, 0x5F)
+    s.wait()
+    s.read(fm.ADDR_STATUS)
+    s.write(fm.ADDR_STATUS, 3)
+    s.write(fm.ADDR_BUDGET, 1024)
+    s.write(fm.ADDR_CONTROL, 33)
+    s.frame(64, 33, CENTRE_ALL_FOVEA, NOISY, 0x60)
+    s.write(fm.ADDR_BUDGET, 257)
+    s.write(fm.ADDR_STEPS, 8)
+    s.frame(64, 33, CENTRE_ALL_FOVEA, NOISY, 0x61)
+    s.wait()
+    s.read(fm.ADDR_STATUS)
 
 
 def budget_mid(s):
@@ -259,6 +350,20 @@
     s.mode(0, 0)
     s.frame(1536, 8, (700, 3, 0), TEXTURED, 0x64)
 
+    # Noisy lines across the budget range with the programmable step at 1 and
+    # at 8 (design review B2), and a flat frame that never meets the guard
+    s.write(fm.ADDR_DENSITY, 0)
+    s.write(fm.ADDR_CONTROL, 2)
+    for budget in (257, 300, 600, 1024):
+        s.write(fm.ADDR_BUDGET, budget)
+        for steps in (1, 8):
+            s.write(fm.ADDR_STEPS, steps)
+            s.frame(2048, 2, CENTRE_ALL_FOVEA, NOISY, 0x6500 + budget + steps)
+    s.write(fm.ADDR_BUDGET, 600)
+    s.frame(2048, 2, CENTRE_ALL_FOVEA, FLAT, 0x366)
+    s.wait()
+    s.read(fm.ADDR_STATUS)
+
 
 def backpressure(s):
     s.write(fm.ADDR_CONTROL, 4)
@@ -371,6 +476,26 @@
         s.frame(512, 4, (100 + 40 * n, 2, 1), NOISY, 0x9A + n)
         s.wait()
 
+    # GUARD set by a frame and cleared by a core reset while the next frame's
+    # guarded blocks go on. An access waits through each reset and is
+    # performed in the first cycle after it, a STATUS read and then a write.
+    for access, seed in (((fm.ADDR_STATUS, None), 0x9F), ((fm.ADDR_BUDGET, 300), 0x90)):
+        s.write(fm.ADDR_CONTROL, 2)
+        s.write(fm.ADDR_BUDGET, 257)
+        s.frame(2048, 2, CENTRE_ALL_FOVEA, NOISY, seed)
+        s.wait()
+        s.read(fm.ADDR_STATUS)
+        s.write(fm.ADDR_CONTROL, 2)
+        s.access_after_reset(*access)
+        s.reset_core(1500)
+        s.frame(2048, 2, CENTRE_ALL_FOVEA, NOISY, seed + 0x100)
+        s.read(fm.ADDR_STATUS)
+        s.read(fm.ADDR_BUDGET)
+    s.write(fm.ADDR_CONTROL, 2)
+    s.write(fm.ADDR_BUDGET, 257)
+    s.frame(2048, 2, CENTRE_ALL_FOVEA, NOISY, 0x8F)
+    s.wait()
+
 
 def reset_reg(s):
     s.write(fm.ADDR_CONTROL, 8)
@@ -383,6 +508,21 @@
     s.read(fm.ADDR_DENSITY)
     s.frame(1024, 8, (700, 3, 0), TEXTURED, 0xA3)
 
+    # A register-port reset in mid-traffic keeps GUARD, and a read in the
+    # first cycle after it sees the bit
+    s.write(fm.ADDR_CONTROL, 2)
+    s.write(fm.ADDR_BUDGET, 257)
+    s.frame(2048, 2, CENTRE_ALL_FOVEA, NOISY, 0xA4)
+    s.wait()
+    s.write(fm.ADDR_BUDGET, 1024)
+    s.access_after_reset(fm.ADDR_STATUS)
+    s.reset_register_port(1500)
+    s.frame(2048, 2, CENTRE_ALL_FOVEA, FLAT, 0x1A5)
+    s.wait()
+    s.read(fm.ADDR_STATUS)
+    s.write(fm.ADDR_STATUS, fm.STATUS_GUARD)
+    s.read(fm.ADDR_STATUS)
+
 
 REGISTER_ADDRESSES = ([fm.ADDR_ID, fm.ADDR_CONTROL, fm.ADDR_STATUS, fm.ADDR_BUDGET, fm.ADDR_STEPS, fm.ADDR_DENSITY]
                       + [fm.ADDR_ROW_COEF_2 + i for i in range(6)]
diff -ruN a/tests/cases/assertion_bad/rate_controller_state_lag.py b/tests/cases/assertion_bad/rate_controller_state_lag.py
--- a/tests/cases/assertion_bad/rate_controller_state_lag.py
+++ b/tests/cases/assertion_bad/rate_controller_state_lag.py
@@ -1,4 +1,4 @@
-# expect: fpe_rate_controller.sv:308: Assertion failed
+# expect: fpe_rate_controller.sv:315: Assertion failed
 # The bits left, allowance and position are written one cycle after the choice, so the rate-control loop takes two cycles instead of one.
 import pathlib
 import shutil
diff -ruN a/tests/cases/budget_mid.exp b/tests/cases/budget_mid.exp
--- a/tests/cases/budget_mid.exp
+++ b/tests/cases/budget_mid.exp
@@ -62,4 +62,58 @@
 0004AF000C155500
 0000000000000122
 26232447F8BA4FE1
+8001E01E03C00000
+0000000000000101
+91561E8CA3A26A82
+0005E01E03C00000
+00000000000000FF
+40BECC73E1591DB9
+8001E01E03C00000
+0000000000000100
+5482C914E65F712F
+0005E01E03C00000
+0000000000000100
+D5B56EE385160497
+8001E01E03C00000
+000000000000012C
+3D86D666BF02889D
+0005E01E03C00000
+000000000000012B
+4CBDB6FAFD46BE72
+8001E01E03C00000
+000000000000012A
+5F133F59C9EB0B02
+0005E01E03C00000
+000000000000012A
+823B1D374F9BD098
+8001E01E03C00000
+0000000000000257
+EA24B824692E43CF
+0005E01E03C00000
+0000000000000257
+36A6B24FDC47835B
+8001E01E03C00000
+0000000000000159
+FD8505D3AB219324
+0005E01E03C00000
+000000000000015A
+6F24606C7EE6AB5E
+8001E01E03C00000
+00000000000003F2
+F1C3C4BB95366E36
+0005E01E03C00000
+00000000000003F1
+58DECD45027A8EDA
+8001E01E03C00000
+000000000000015B
+3B687A1DA05EDE03
+0005E01E03C00000
+0000000000000159
+311EB8D801F4C5CE
+8001E01E03C00000
+0000000000000082
+5CC32BE79ACF8603
+0005E01E03C00000
+0000000000000082
+7B8F2BE79ACF8603
 FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/budget_mid.scn b/tests/cases/budget_mid.scn
--- a/tests/cases/budget_mid.scn
+++ b/tests/cases/budget_mid.scn
@@ -46,4 +46,125 @@
 00000000
 00000003
 00000064
+00000001
+00000005
+00000000
+00000001
+00000001
+00000002
+00000001
+00000003
+00000101
+00000001
+00000004
+00000001
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+00006602
+00000001
+00000004
+00000008
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+00006609
+00000001
+00000003
+0000012C
+00000001
+00000004
+00000001
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+0000662D
+00000001
+00000004
+00000008
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+00006634
+00000001
+00000003
+00000258
+00000001
+00000004
+00000001
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+00006759
+00000001
+00000004
+00000008
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+00006760
+00000001
+00000003
+00000400
+00000001
+00000004
+00000001
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+00006901
+00000001
+00000004
+00000008
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+00006908
+00000001
+00000003
+00000258
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000000
+00000366
+00000007
+00000002
+00000002
+00000000
 00000000
diff -ruN a/tests/cases/budget_min.exp b/tests/cases/budget_min.exp
--- a/tests/cases/budget_min.exp
+++ b/tests/cases/budget_min.exp
@@ -1,16 +1,16 @@
 // Generated by model/gen_cases.py, do not edit
 8003E83E80000000
 0000000000000101
-0D221D0AF2027E76
+AF8FFEC7D16003ED
 0007E83E80000000
-0000000000000101
-B37C552795BA159D
+00000000000000FF
+9526087BE8351244
 8001E01E03C00000
 00000000000000FF
 B6AD6B397A39E7FA
 0005E01E03C00000
-0000000000000101
-3CB6F7D9D1DD3CD4
+00000000000000FF
+B9E01037732F9472
 0009E01E03C00000
 0000000000000100
 67566D3BF19F130F
@@ -25,46 +25,46 @@
 1B653DCDCF791000
 0019E01E03C00000
 0000000000000101
-BD9F8F9D0382755F
+AFB8E5512C18B103
 001DE01E03C00000
 0000000000000100
 63A782F468B89BAC
 8001E01E03C00000
-0000000000000084
-5A341E8D5F291DDF
+00000000000000FF
+392C0BAC3C8BF734
 0005E01E03C00000
-0000000000000084
-2CE01E8D5F291DDF
+00000000000000FF
+ED900BAC3C8BF734
 0009E01E03C00000
-0000000000000084
-7F8C1E8D5F291DDF
+00000000000000FF
+21F40BAC3C8BF734
 000DE01E03C00000
-0000000000000084
-D2381E8D5F291DDF
+00000000000000FF
+56580BAC3C8BF734
 0011E01E03C00000
-0000000000000084
-24E41E8D5F291DDF
+00000000000000FF
+8ABC0BAC3C8BF734
 0015E01E03C00000
-0000000000000084
-77901E8D5F291DDF
+00000000000000FF
+BF200BAC3C8BF734
 0019E01E03C00000
-0000000000000084
-CA3C1E8D5F291DDF
+00000000000000FF
+F3840BAC3C8BF734
 001DE01E03C00000
-0000000000000084
-1CE81E8D5F291DDF
+00000000000000FF
+27E80BAC3C8BF734
 8001000010000000
 0000000000000101
-EDB63DC60FC41899
+9D9F21615B1D1AFA
 0005000010000000
 0000000000000101
-42557C3845D3D677
+60F5895EC4353C71
 0009000010000000
 00000000000000C0
 70F9B007E7B8E274
 8000190190000000
 00000000000000FF
-4296611F9238895B
+B641D5B80D30C611
 0004190190000000
 00000000000000AC
 31FA036E9DB2B2EA
@@ -84,6 +84,42 @@
 00000000000003F1
 FC6FB6E494162505
 0005E01E03C00000
-000000000000001D
-0200FD6AB0B0D554
+000000000000001E
+D27E030FF609662C
+8001E01E03C00000
+00000000000000FF
+2FB9C30AD4CD0433
+0005E01E03C00000
+00000000000000FF
+74E0D18AAEDD3D9D
+8001E01E03C00000
+00000000000000FF
+582F4C278044AC41
+0005E01E03C00000
+0000000000000100
+D6886FA8E45927EE
+8001E01E03C00000
+00000000000000FF
+C48AF66D21F42624
+8001E01E03C00000
+00000000000000FF
+24EFDFD7684ABAB8
+8001E01E03C00000
+0000000000000082
+610DF3ECC1424000
+8001E01E03C00000
+000000000000012B
+4318BFE27F41EC17
+8001E01E03C00000
+00000000000003EE
+5BB946083F32502F
+0005E01E03C00000
+000000000000001E
+214610F8DB2DF298
+8001E01E03C00000
+00000000000000FF
+A013BD425D1D8C3B
+0005E01E03C00000
+0000000000000009
+0ABB4A545688E419
 FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/budget_min.scn b/tests/cases/budget_min.scn
--- a/tests/cases/budget_min.scn
+++ b/tests/cases/budget_min.scn
@@ -102,4 +102,169 @@
 0000000F
 00000001
 00000059
+00000007
+00000001
+00000002
+00000003
+00000002
+00000002
+00000000
+00000001
+00000001
+00000002
+00000001
+00000003
+00000101
+00000001
+00000004
+00000001
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+0000005A
+00000002
+00000002
+00000000
+00000004
+00000001
+00000002
+00000002
+00000000
+00000007
+00000002
+00000002
+00000000
+00000001
+00000002
+00000002
+00000002
+00000002
+00000000
+00000001
+00000004
+00000008
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+0000005B
+00000002
+00000002
+00000000
+00000004
+00000001
+00000002
+00000002
+00000000
+00000007
+00000002
+00000002
+00000000
+00000001
+00000002
+00000002
+00000002
+00000002
+00000000
+00000001
+00000001
+00000001
+00000003
+00000800
+00000001
+00000780
+00000780
+0000000F
+00000001
+0000005C
+00000003
+00000800
+00000001
+00000780
+00000780
+0000000F
+00000001
+0000005D
+00000001
+00000002
+00000002
+00000007
+00000002
+00000002
+00000000
+00000001
+00000002
+00000003
+00000001
+00000003
+0000012C
+00000003
+00000800
+00000001
+00000780
+00000780
+0000000F
+00000000
+0000025E
+00000007
+00000002
+00000002
+00000000
+00000001
+00000004
+00000001
+00000003
+00000800
+00000001
+00000780
+00000780
+0000000F
+00000001
+0000005F
+00000007
+00000002
+00000002
+00000000
+00000001
+00000002
+00000003
+00000001
+00000003
+00000400
+00000001
+00000001
+00000021
+00000003
+00000040
+00000021
+00000780
+00000780
+0000000F
+00000001
+00000060
+00000001
+00000003
+00000101
+00000001
+00000004
+00000008
+00000003
+00000040
+00000021
+00000780
+00000780
+0000000F
+00000001
+00000061
+00000007
+00000002
+00000002
+00000000
 00000000
diff -ruN a/tests/cases/budget_min.sts b/tests/cases/budget_min.sts
--- a/tests/cases/budget_min.sts
+++ b/tests/cases/budget_min.sts
@@ -1 +1 @@
-00000001
+00000000
diff -ruN a/tests/cases/eco_bad/guard_assertion.py b/tests/cases/eco_bad/guard_assertion.py
--- a/tests/cases/eco_bad/guard_assertion.py
+++ b/tests/cases/eco_bad/guard_assertion.py
@@ -0,0 +1,20 @@
+# expect: fpe_rate_controller.sv:305: Assertion failed
+# run: budget_mid
+# assertions: on
+# The fit test no longer looks at the guard, so a block that the guard should force to the last candidate takes the lowest one that fits, and the guard assertion trips.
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
+# Same line count, so the assertion keeps its line number
+old = "    fit_any_next = allowance >= 18'd64 && !guard_next;\n"
+if text.count(old) != 1:
+    sys.exit(f"guard_assertion: expected one {old!r} in {path}")
+path.write_text(text.replace(old, "    fit_any_next = allowance >= 18'd64;\n"))
diff -ruN a/tests/cases/eco_bad/guard_bound_short.py b/tests/cases/eco_bad/guard_bound_short.py
--- a/tests/cases/eco_bad/guard_bound_short.py
+++ b/tests/cases/eco_bad/guard_bound_short.py
@@ -0,0 +1,18 @@
+# expect: signature
+# run: budget_min
+# The guard reserves 192 bits instead of 256 for the block it tests, so it engages late and lines differ from the model.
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
+old = "{8'b0, blocks_left} + 16'd4;"
+if text.count(old) != 1:
+    sys.exit(f"guard_bound_short: expected one {old!r} in {path}")
+path.write_text(text.replace(old, "{8'b0, blocks_left} + 16'd3;"))
diff -ruN a/tests/cases/eco_bad/guard_removed.py b/tests/cases/eco_bad/guard_removed.py
--- a/tests/cases/eco_bad/guard_removed.py
+++ b/tests/cases/eco_bad/guard_removed.py
@@ -0,0 +1,18 @@
+# expect: signature
+# run: budget_mid
+# The fit test no longer looks at the guard, so guarded blocks take the lowest candidate that fits and the lines differ from the model.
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
+old = "    fit_any_next = allowance >= 18'd64 && !guard_next;\n"
+if text.count(old) != 1:
+    sys.exit(f"guard_removed: expected one {old!r} in {path}")
+path.write_text(text.replace(old, "    fit_any_next = allowance >= 18'd64;\n"))
diff -ruN a/tests/cases/reg_snapshot.exp b/tests/cases/reg_snapshot.exp
--- a/tests/cases/reg_snapshot.exp
+++ b/tests/cases/reg_snapshot.exp
@@ -9,8 +9,8 @@
 00000000000000DD
 F98A966AAC051075
 8000000000000000
-0000000000000003
-B698B30270000000
+0000000000000002
+1000000000000000
 80007D00183FFF80
 0000000000000121
 22C11C7F9F416553
@@ -18,11 +18,11 @@
 00000000000000ED
 B530EE2068A3775B
 8000820024000000
-000000000000012C
-EB61BA949404EDC3
+000000000000012A
+DDEDABDCDBC3C899
 0004820024000000
-000000000000012B
-2EB1EA38997680C4
+0000000000000129
+38A194B788A4D2EC
 0008820024000000
 00000000000000BC
 FCFA856B5A34CED4
diff -ruN a/tests/cases/reset_core.exp b/tests/cases/reset_core.exp
--- a/tests/cases/reset_core.exp
+++ b/tests/cases/reset_core.exp
@@ -80,4 +80,36 @@
 8000410008415500
 00000000000003EF
 D99837AAB45FE0B2
+8001E01E03C15500
+0000000000000101
+22A20F8B8A90345D
+0005E01E03C15500
+0000000000000100
+D1FBED916CB0F91D
+8001E01E03C15500
+00000000000000FF
+8504F826C3BD1211
+0005E01E03C15500
+00000000000000FF
+0BC294122A4BA640
+FFFFFFFFFFFFFFFE
+8001E01E03C00000
+00000000000000FF
+D2D06352EB833C0A
+0005E01E03C00000
+00000000000000FF
+35B8B5741B1FE889
+8001E01E03C00000
+0000000000000101
+C16F1ECBCE525DDE
+0005E01E03C00000
+00000000000000FF
+5CB1A611631276CC
+FFFFFFFFFFFFFFFE
+8001E01E03C00000
+0000000000000100
+9B3B127FFEF6D2D4
+0005E01E03C00000
+0000000000000100
+CC47EFA39AEF0A15
 FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/reset_core.scn b/tests/cases/reset_core.scn
--- a/tests/cases/reset_core.scn
+++ b/tests/cases/reset_core.scn
@@ -219,4 +219,103 @@
 00000001
 0000009E
 00000007
+00000001
+00000001
+00000002
+00000001
+00000003
+00000101
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+0000009F
+00000007
+00000002
+00000002
+00000000
+00000001
+00000001
+00000002
+00000008
+00000000
+00000002
+00000000
+00000006
+00000000
+000005DC
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+0000019F
+00000002
+00000002
+00000000
+00000002
+00000003
+00000400
+00000001
+00000001
+00000002
+00000001
+00000003
+00000101
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+00000090
+00000007
+00000002
+00000002
+00000000
+00000001
+00000001
+00000002
+00000008
+00000001
+00000003
+0000012C
+00000006
+00000000
+000005DC
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+00000190
+00000002
+00000002
+00000000
+00000002
+00000003
+0000012C
+00000001
+00000001
+00000002
+00000001
+00000003
+00000101
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+0000008F
+00000007
 00000000
diff -ruN a/tests/cases/reset_defaults.scn b/tests/cases/reset_defaults.scn
--- a/tests/cases/reset_defaults.scn
+++ b/tests/cases/reset_defaults.scn
@@ -1,7 +1,7 @@
 // Generated by model/gen_cases.py, do not edit
 00000002
 00000000
-46500102
+46500112
 00000002
 00000001
 00000F00
@@ -244,7 +244,7 @@
 00000000
 00000002
 00000000
-46500102
+46500112
 00000001
 00000002
 00000003
@@ -406,7 +406,7 @@
 00000007
 00000002
 00000000
-46500102
+46500112
 00000002
 00000001
 00000006
diff -ruN a/tests/cases/reset_reg.exp b/tests/cases/reset_reg.exp
--- a/tests/cases/reset_reg.exp
+++ b/tests/cases/reset_reg.exp
@@ -20,4 +20,16 @@
 0004AF000C155500
 00000000000000BE
 B86C8AAA5782A3B3
+8001E01E03D55500
+00000000000000FF
+B37D12D14F4FBBF3
+0005E01E03D55500
+0000000000000100
+BC3D82444BC5D39C
+8001E01E03D55500
+0000000000000084
+E56391211293C700
+0005E01E03D55500
+0000000000000084
+B80F91211293C700
 FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/reset_reg.scn b/tests/cases/reset_reg.scn
--- a/tests/cases/reset_reg.scn
+++ b/tests/cases/reset_reg.scn
@@ -41,4 +41,47 @@
 00000000
 00000003
 000000A3
+00000001
+00000001
+00000002
+00000001
+00000003
+00000101
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000001
+000000A4
+00000007
+00000001
+00000003
+00000400
+00000008
+00000000
+00000002
+00000000
+00000006
+00000001
+000005DC
+00000003
+00000800
+00000002
+00000780
+00000780
+0000000F
+00000000
+000001A5
+00000007
+00000002
+00000002
+00000000
+00000001
+00000002
+00000002
+00000002
+00000002
+00000000
 00000000
diff -ruN a/tests/cases/short_frames.exp b/tests/cases/short_frames.exp
--- a/tests/cases/short_frames.exp
+++ b/tests/cases/short_frames.exp
@@ -7,10 +7,10 @@
 1240002400024000
 8003E80000000000
 0000000000000002
-86A3380000000000
+16A5780000000000
 8000004000000000
-0000000000000003
-FB154408695F9FCC
+0000000000000002
+10006CC000000000
 8000008000000000
 0000000000000002
 1207D9A7130240D0
@@ -37,19 +37,19 @@
 4C40A8AFA428E104
 8000000000000000
 0000000000000002
-8000000000000000
+1000000000000000
 8000004000400000
 0000000000000002
-C0006CC06CC00000
+52406CE16CC21000
 8000008000800000
 0000000000000002
-0000D980D9800000
+9000D980D9800000
 800000C000C00000
 0000000000000002
-4001464146400000
+D003864146400000
 8000010001000000
 0000000000000002
-8001B301B3000000
+1001B301B3000000
 8000014001400000
 0000000000000002
 52421FE91FC27000
@@ -66,15 +66,15 @@
 00000000000000C0
 CE94D7870904FF27
 8000000000000000
-0000000000000003
-D3A6ECC000000000
+0000000000000002
+1210000000000000
 8003E80000000000
-0000000000000003
-1AFEA80000000000
+0000000000000002
+16A3380000000000
 8003E80000000000
-0000000000000003
-1AFEA80000000000
+0000000000000002
+16A3380000000000
 8000000000000000
-0000000000000003
-D3A6ECC000000000
+0000000000000002
+1210000000000000
 FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/short_frames.sts b/tests/cases/short_frames.sts
--- a/tests/cases/short_frames.sts
+++ b/tests/cases/short_frames.sts
@@ -1 +1 @@
-00000001
+00000000
diff -ruN a/tests/unit/control/tb_reg_port.sv b/tests/unit/control/tb_reg_port.sv
--- a/tests/unit/control/tb_reg_port.sv
+++ b/tests/unit/control/tb_reg_port.sv
@@ -151,7 +151,7 @@
   int          addresses[$];
 
   function automatic void model_reset();
-    model[16'h0000] = 32'h4650_0100 | NUM_QUANTIZERS;
+    model[16'h0000] = 32'h4650_0110 | NUM_QUANTIZERS;
     model[16'h0001] = 3840;
     model[16'h0002] = 0;
     model[16'h0003] = 1024;
@@ -333,13 +333,13 @@
     read_register(16'h0002);
 
     // A set in the cycle of the clear wins
-    clear_against_set();
+    clear_against_set(0);
     model[16'h0002] = model[16'h0002] | 1;
     read_register(16'h0002);
     write_register(16'h0002, 32'h1);
     read_register(16'h0002);
 
-    // Reserved guard flag flop and read path
+    // Guard flag set, read, cleared, and a set in the cycle of its clear
     @(posedge clk_core);
     #0.05;
     status_guard_set = 1'b1;
@@ -349,6 +349,11 @@
     read_register(16'h0002);
     write_register(16'h0002, 32'h2);
     read_register(16'h0002);
+    clear_against_set(1);
+    model[16'h0002] = model[16'h0002] | 2;
+    read_register(16'h0002);
+    write_register(16'h0002, 32'h2);
+    read_register(16'h0002);
   endtask
 
   task automatic wait_core_and_pulse_overrun();
@@ -358,20 +363,24 @@
     status_overrun_set = 1'b0;
   endtask
 
-  // Raise the set exactly in the cycle of the write access
-  task automatic clear_against_set();
+  // Raise the set of STATUS bit status_bit exactly in the cycle of the write access
+  task automatic clear_against_set(input int status_bit);
     bit hit = 1'b0;
     fork
-      write_register(16'h0002, 32'h1);
+      write_register(16'h0002, 32'h1 << status_bit);
       begin
         while (!hit) begin
           @(posedge clk_core);
           #0.05;
           if (break_name == "status" ? u_port.u_req_sync.stage1 && !u_port.req_sync : u_port.access) begin
-            status_overrun_set = 1'b1;
+            if (status_bit == 0)
+              status_overrun_set = 1'b1;
+            else
+              status_guard_set = 1'b1;
             hit = 1'b1;
             core_step();
             status_overrun_set = 1'b0;
+            status_guard_set = 1'b0;
           end
         end
       end
