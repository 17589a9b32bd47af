--- a/tb/ancd_tb.sv
+++ b/tb/ancd_tb.sv
@@ -11,6 +11,9 @@ module ancd_tb;
     localparam int WAIT_LIMIT = 5000;
     localparam int SWEEP_CYCLES = 256;
 
+    // A shift of ones leaves this tag in the strap register wherever it is on a chain
+    localparam logic [1:0] SHIFT_TAG = 2'd3;
+
     // stimulus entry control bits
     localparam int WAIT_READS = 0;
     localparam int NOT_CONSUMED = 1;
@@ -72,7 +75,9 @@ module ancd_tb;
     bit verbose = 1'b0;
     bit filler_on = 1'b0;
     bit hold_slots = 1'b0;
-    bit full_slots = 1'b0;
+    bit shift_slots = 1'b0;
+    bit shift_slots_sent = 1'b0;
+    int shift_end_slots = 0;
     bit fill_blocked = 1'b0;
     longint fill_blocked_until = 0;
     int latency_max = 0;
@@ -104,6 +109,7 @@ module ancd_tb;
     logic [77:0] smp_history [16];
     logic [37:0] res_history [16];
     bit          blocked_history [16];
+    bit          shift_history [16];
 
     function automatic int find_latency_smp(input logic [77:0] value);
         for (int k = 1; k < 12; k++)
@@ -159,11 +165,13 @@ module ancd_tb;
     always @(posedge clk) begin
         logic [77:0] smp_expected;
         logic [37:0] res_expected;
+        bit shift_end;
         int k;
         cycle <= cycle + 1;
         smp_history[cycle & 15] = smp_in;
         res_history[cycle & 15] = res_in;
         blocked_history[cycle & 15] = scan_en || fill_blocked || cycle < fill_blocked_until;
+        shift_history[cycle & 15] = scan_en;
         if (checking && cycle >= 16) begin
             smp_expected = smp_history[(cycle - 3) & 15];
             res_expected = res_history[(cycle - 3) & 15];
@@ -179,6 +187,11 @@ module ancd_tb;
                 latency_max = 3;
             end
 
+            // count empty slots of other owners at the first edge after a shift
+            shift_end = shift_history[(cycle - 3) & 15] && !shift_history[(cycle - 2) & 15];
+            if (shift_end && !res_expected[37] && res_expected[36:35] != TAG)
+                shift_end_slots++;
+
             // own empty slots may be filled, the rest passes unchanged
             if (!res_expected[37] && res_expected[36:35] == TAG && res_out != res_expected) begin
                 if (res_out[37] && res_out[36:35] == TAG) begin
@@ -190,6 +203,11 @@ module ancd_tb;
                     fail($sformatf("res_out %010h in place of own empty slot %010h",
                                    res_out, res_expected));
                 end
+            end else if (!res_expected[37] && res_out[37] &&
+                         res_out[36:35] == res_expected[36:35]) begin
+                fail($sformatf("empty slot %010h of tag %0d filled with %010h%s", res_expected,
+                               res_expected[36:35], res_out,
+                               shift_end ? " at the first edge after a shift" : ""));
             end else if (res_out != res_expected) begin
                 k = find_latency_res(res_out);
                 if (k > latency_max)
@@ -215,8 +233,8 @@ module ancd_tb;
         slot = {1'b0, owner, 3'($urandom), 32'($urandom)};
         if (filler_on && owner != TAG && $urandom_range(7) == 0)
             slot[37] = 1'b1;
-        if (full_slots)
-            slot[37] = 1'b1;
+        if (shift_slots)
+            slot = {1'b0, SHIFT_TAG, 3'($urandom), 32'($urandom)};
         res_in <= slot;
     end
 
@@ -280,19 +298,29 @@ module ancd_tb;
         case (code)
             CMD_SLOTS: begin
                 hold_slots = argument == 0;
-                full_slots = argument == 2;
+                shift_slots = argument == 2;
+                shift_slots_sent |= shift_slots;
                 case (argument)
                     0: $display("%s: own slots withheld from cycle %0d", test, cycle);
                     1: $display("%s: empty slots sent again from cycle %0d", test, cycle);
-                    default: $display("%s: every slot sent full from cycle %0d", test, cycle);
+                    default: $display("%s: every slot sent empty with tag %0d from cycle %0d",
+                                      test, SHIFT_TAG, cycle);
                 endcase
             end
             CMD_MODE: begin
-                test_mode <= argument[0];
-                scan_en <= argument[1];
                 half_period = argument[2] ? 20.0 : period / 2.0;
+
+                // Change the mode pins a quarter period after the edge. Changed at the edge, they
+                // race it in a netlist simulation, where a scan register can see the new scan_en
+                // while the slot fill still sees the old one.
+                #(period * 0.25);
+                test_mode = argument[0];
+                scan_en = argument[1];
+                scan_in = {8{argument[3]}};
                 $display("%s: test_mode %0d scan_en %0d from cycle %0d, %0d beats checked so far",
                          test, argument[0], argument[1], cycle, cycle - 16);
+                if (argument[3])
+                    $display("%s: ones on every scan_in from cycle %0d", test, cycle);
             end
             CMD_RESET: fork
                 pulse_reset(argument);
@@ -361,8 +389,8 @@ module ancd_tb;
         // load the vectors
         stim_mem[0] = '0;
         exp_mem[0] = '0;
-        $readmemh($sformatf("tests/cases/%s.stim", test), stim_mem);
-        $readmemh($sformatf("tests/cases/%s.exp", test), exp_mem);
+        $readmemh($sformatf("build/eco/src/tests/cases/%s.stim", test), stim_mem);
+        $readmemh($sformatf("build/eco/src/tests/cases/%s.exp", test), exp_mem);
         stim_count = int'(stim_mem[0]);
         exp_count = int'(exp_mem[0]);
         if (stim_count == 0 || stim_count >= STIM_DEPTH || exp_count >= EXP_DEPTH) begin
@@ -408,6 +436,15 @@ module ancd_tb;
         $display("%s: %0d results checked, %0d optional dropped, %0d fills", test,
                  results_seen, optional_total - optional_seen, fills);
 
+        // Chain data in the strap register can take another owner's slot only at the first
+        // edge after a shift, so a run that sends empty slots across a shift needs one there.
+        if (shift_slots_sent) begin
+            $display("%s: empty slots of another tag at the first edge after a shift: %0d", test,
+                     shift_end_slots);
+            if (shift_end_slots == 0)
+                fail("no empty slot of another tag met the first edge after a shift");
+        end
+
         // figures of the workload
         if (figure_seen[0])
             $display("FIGURE sample_busy_cycles %0d", figure[0]);
--- a/tests/cases/modes.stim
+++ b/tests/cases/modes.stim
@@ -26,9 +26,9 @@
 00800332000000000000000801
 00800332000000000000000800
 00800332000000000000000400
-20000500000000000000000702
+20000500000000000000000f02
 20000280000000000000000101
-20001e00000000000000000201
+20012c00000000000000000201
 20000280000000000000000002
 20000100000000000000001003
 20000100000000000000000101
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -39,6 +39,10 @@ CMD_RESET = 3
 CMD_RANDOM_DELAY = 4
 CMD_FILLER = 5
 
+# Shift cycles with ones on scan_in, more than the 1,046 registers of each chain, so that
+# every register on a chain reads 1 when scan_en falls
+SHIFT_CYCLES = 1200
+
 # Expectation flags
 EXACT = 0
 OPTIONAL = 1
@@ -770,14 +774,16 @@ def modes():
     for address in (SETTLE, RATE, MU, CONTROL, TAP):
         case.read(address, at=case.cursor + 12, wait=False, consumed=False)
 
-    # shift with own empty slots offered, none of which may be filled
-    case.command(CMD_MODE, 3 | 4, at=case.cursor + 20)
+    # shift ones with own empty slots offered, none of which may be filled
+    case.command(CMD_MODE, 3 | 4 | 8, at=case.cursor + 20)
     case.command(CMD_SLOTS, 1, at=case.cursor + 10)
 
-    # Send only full slots from before the shift ends until the reset acts, because
-    # the fill of the first cycle after a shift works on chain data and may take an
-    # empty slot of any owner.
-    case.command(CMD_SLOTS, 2, at=case.cursor + 120)
+    # Send only empty slots of tag 3 from before the shift ends until the reset acts.
+    # The ones leave the fill enable, the queue head and a strap register on a chain at
+    # 1, so a netlist with its strap register on a chain fills one of them at the first
+    # edge after the shift. No own slot is sent, since the fill may take it.
+    assert DUT_TAG != 3
+    case.command(CMD_SLOTS, 2, at=case.cursor + SHIFT_CYCLES)
     case.command(CMD_MODE, 0, at=case.cursor + 10)
     length = 16
     start = case.command(CMD_RESET, length, at=case.cursor + 4)
