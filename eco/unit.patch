diff -ru a/tests/unit/apb/apb_tb.sv b/tests/unit/apb/apb_tb.sv
--- a/tests/unit/apb/apb_tb.sv
+++ b/tests/unit/apb/apb_tb.sv
@@ -10,6 +10,11 @@
 // write-one-to-clear alone, a set and a clear in the same cycle (set wins),
 // irq for each enable bit, the core reset and VERSION.
 
+// Release 2.1: pose_sent_stopped follows bit 4 of the status word
+// (refine_stopped). Directed steps check IRQ_STATUS[2] and IRQ_ENABLE[2]
+// the same way, irq for every pair of status and enable values over bits
+// 0 to 2, a driver that writes 0xFFFFFFFF to IRQ_ENABLE, and both resets.
+
 `timescale 1ps / 1ps
 
 module apb_tb;
@@ -117,8 +122,10 @@
   logic [15:0]  last_status   = '0;
   logic         pose_sent     = 1'b0;
   logic         pose_failed   = 1'b0;
+  logic         pose_stopped  = 1'b0;
   logic         pose_sent_in;
   logic         pose_sent_failed;
+  logic         pose_sent_stopped;
   logic [1:0]   list_valid    = '0;
   logic [7:0]   list0_problem = '0;
   logic [7:0]   list1_problem = '0;
@@ -195,6 +202,7 @@
     .last_status   (last_status),
     .pose_sent     (pose_sent_in),
     .pose_sent_failed (pose_sent_failed),
+    .pose_sent_stopped (pose_sent_stopped),
     .list_valid    (list_valid),
     .list0_problem (list0_problem),
     .list1_problem (list1_problem),
@@ -219,18 +227,21 @@
   // status word bits that mark a failed pose
   localparam int NO_HYPOTHESIS = 1;
   localparam int TOO_FEW       = 2;
+  localparam int REFINE_STOPPED = 4;
 
   // With collide set, a pose is also sent in the very cycle in which a
-  // write to IRQ_STATUS reaches the register block, failed or not as
-  // collide_failed says; collisions counts those cycles.
-  bit collide        = 1'b0;
-  bit collide_failed = 1'b0;
+  // write to IRQ_STATUS reaches the register block, failed or stopped as
+  // collide_failed and collide_stopped say; collisions counts those cycles.
+  bit collide         = 1'b0;
+  bit collide_failed  = 1'b0;
+  bit collide_stopped = 1'b0;
   int collisions     = 0;
   logic collision;
 
   assign collision        = collide && req_valid && req_write && req_addr == A_IRQ_STATUS;
   assign pose_sent_in     = pose_sent || collision;
   assign pose_sent_failed = (pose_sent && pose_failed) || (collision && collide_failed);
+  assign pose_sent_stopped = (pose_sent && pose_stopped) || (collision && collide_stopped);
 
   always @(posedge clk) begin
     if (collision) begin
@@ -451,9 +462,11 @@
     @(negedge clk);
     pose_sent   = 1'b1;
     pose_failed = status[NO_HYPOTHESIS] || status[TOO_FEW];
+    pose_stopped = status[REFINE_STOPPED];
     @(negedge clk);
     pose_sent   = 1'b0;
     pose_failed = 1'b0;
+    pose_stopped = 1'b0;
   endtask
 
   int reset_error_max = 0;
@@ -629,10 +642,12 @@
     @(negedge clk);
     pose_sent   = 1'b1;
     pose_failed = status[NO_HYPOTHESIS] || status[TOO_FEW];
+    pose_stopped = status[REFINE_STOPPED];
     @(posedge clk);
     #1;
     pose_sent   = 1'b0;
     pose_failed = 1'b0;
+    pose_stopped = 1'b0;
     failed_steps = failed_steps + 1;
     check(irq === expected, $sformatf("%s: irq %0d on the edge of the sent, expected %0d", what,
                                       irq, expected));
@@ -640,13 +655,15 @@
 
   // A write to IRQ_STATUS that meets a pose sent in its own cycle
   task automatic write_against_sent(input logic [31:0] data, input bit failed,
-                                    input logic [31:0] expected, input string what);
+                                    input logic [31:0] expected, input string what,
+                                    input bit stopped = 1'b0);
     int earlier;
-    earlier        = collisions;
-    collide_failed = failed;
-    collide        = 1'b1;
+    earlier         = collisions;
+    collide_failed  = failed;
+    collide_stopped = stopped;
+    collide         = 1'b1;
     reg_write(A_IRQ_STATUS, data);
-    collide        = 1'b0;
+    collide         = 1'b0;
     failed_steps = failed_steps + 1;
     check(collisions == earlier + 1, $sformatf("%s: the write met %0d sents", what, collisions - earlier));
     expect_read(A_IRQ_STATUS, expected, what);
@@ -658,13 +675,14 @@
     logic [15:0] too_few;
     int          dips;
 
-    // good poses have every other status bit set
-    good          = 16'hFFFF & ~(16'(1) << NO_HYPOTHESIS) & ~(16'(1) << TOO_FEW);
+    // good poses have every other status bit set but refine_stopped
+    good          = 16'hFFFF & ~(16'(1) << NO_HYPOTHESIS) & ~(16'(1) << TOO_FEW)
+                  & ~(16'(1) << REFINE_STOPPED);
     no_hypothesis = 16'(1) << NO_HYPOTHESIS;
     too_few       = 16'h0300 | (16'(1) << TOO_FEW);
 
     core_reset(RESET_PS);
-    expect_read(A_VERSION, {24'h000101, 8'(ransac_pkg::NUM_HYP)}, "VERSION");
+    expect_read(A_VERSION, {24'h000102, 8'(ransac_pkg::NUM_HYP)}, "VERSION");
     expect_read(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset");
     expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset");
 
@@ -767,6 +785,172 @@
     $display("failed pose: %0d directed checks, %0d writes against a sent", failed_steps, collisions);
   endtask
 
+
+  // ------------------------------------------------------------------
+  // refine-stopped interrupt, directed
+  // ------------------------------------------------------------------
+
+  int stopped_steps = 0;
+
+  task automatic expect_status(input logic [31:0] expected, input string what);
+    int earlier;
+    earlier = failed_steps;
+    expect_read(A_IRQ_STATUS, expected, what);
+    stopped_steps = stopped_steps + failed_steps - earlier;
+  endtask
+
+  task automatic expect_stopped_irq(input logic expected, input string what);
+    expect_irq(expected, what);
+    stopped_steps = stopped_steps + 1;
+  endtask
+
+  // IRQ_STATUS set to `value` from clear: one pose carries bits 1 and 2,
+  // and bit 0 is cleared after it where value leaves it out
+  task automatic make_status(input logic [2:0] value);
+    logic [15:0] word;
+    reg_write(A_IRQ_STATUS, 32'h7);
+    if (value != 3'b000) begin
+      word = 16'h0001;
+      word[NO_HYPOTHESIS]  = value[1];
+      word[REFINE_STOPPED] = value[2];
+      pulse_sent(word);
+      if (!value[0]) begin
+        reg_write(A_IRQ_STATUS, 32'h1);
+      end
+    end
+    expect_status({29'd0, value}, $sformatf("IRQ_STATUS made %0d", value));
+  endtask
+
+  task automatic stopped_pose_tests();
+    logic [15:0] good;
+    logic [15:0] stopped;
+    logic [15:0] too_few;
+    int          dips;
+
+    // good poses have every other status bit set
+    good    = 16'hFFFF & ~(16'(1) << NO_HYPOTHESIS) & ~(16'(1) << TOO_FEW)
+            & ~(16'(1) << REFINE_STOPPED);
+    stopped = 16'h0001 | (16'(1) << REFINE_STOPPED);
+    too_few = 16'(1) << TOO_FEW;
+
+    core_reset(RESET_PS);
+    expect_read(A_VERSION, 32'h0001_0200 | 32'(ransac_pkg::NUM_HYP), "VERSION");
+    expect_status(32'h0, "IRQ_STATUS after a core reset");
+    expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset");
+
+    // IRQ_STATUS[2] is set by a stopped pose alone
+    pulse_sent(good);
+    expect_status(32'h1, "good pose");
+    pulse_sent(stopped);
+    expect_status(32'h5, "stopped pose");
+    reg_write(A_IRQ_STATUS, 32'h7);
+    pulse_sent(too_few);
+    expect_status(32'h3, "too_few pose");
+    pulse_sent(too_few | stopped);
+    expect_status(32'h7, "too_few and stopped pose");
+
+    // bit 2 clears alone, only with its own bit and strobe 0
+    reg_write(A_IRQ_STATUS, 32'h4, 4'b1110);
+    expect_status(32'h7, "clear of bit 2 without strobe 0");
+    reg_write(A_IRQ_STATUS, 32'hFFFF_FFF8);
+    expect_status(32'h7, "write of 1 to bits 31:3");
+    reg_write(A_IRQ_STATUS, 32'h3);
+    expect_status(32'h4, "clear of bits 0 and 1");
+    reg_write(A_IRQ_STATUS, 32'h4);
+    expect_status(32'h0, "clear of bit 2");
+    pulse_sent(stopped);
+    reg_write(A_IRQ_STATUS, 32'h4);
+    expect_status(32'h1, "clear of bit 2 alone");
+
+    // IRQ_ENABLE[2] holds, with its own strobe; reserved bits read 0
+    reg_write(A_IRQ_ENABLE, 32'h4);
+    expect_read(A_IRQ_ENABLE, 32'h4, "IRQ_ENABLE 4");
+    reg_write(A_IRQ_ENABLE, 32'h0, 4'b1110);
+    expect_read(A_IRQ_ENABLE, 32'h4, "IRQ_ENABLE written without strobe 0");
+    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFB);
+    expect_read(A_IRQ_ENABLE, 32'h3, "IRQ_ENABLE FFFFFFFB");
+
+    // irq for every IRQ_ENABLE with every IRQ_STATUS
+    for (int status = 0; status < 8; status++) begin
+      make_status(3'(status));
+      for (int enable = 0; enable < 8; enable++) begin
+        reg_write(A_IRQ_ENABLE, 32'(enable));
+        expect_stopped_irq(|(3'(status) & 3'(enable)),
+                           $sformatf("IRQ_STATUS %0d, IRQ_ENABLE %0d", status, enable));
+      end
+    end
+
+    // irq follows a stopped pose on the edge of IRQ_STATUS, not for others
+    reg_write(A_IRQ_STATUS, 32'h7);
+    reg_write(A_IRQ_ENABLE, 32'h4);
+    sent_irq(good, 1'b0, "good pose, IRQ_ENABLE 4");
+    sent_irq(too_few, 1'b0, "too_few pose, IRQ_ENABLE 4");
+    sent_irq(stopped, 1'b1, "stopped pose, IRQ_ENABLE 4");
+    stopped_steps = stopped_steps + 3;
+    reg_write(A_IRQ_STATUS, 32'h3);
+    expect_stopped_irq(1'b1, "IRQ_STATUS 4 after a clear of bits 0 and 1, IRQ_ENABLE 4");
+    reg_write(A_IRQ_STATUS, 32'h4);
+    expect_stopped_irq(1'b0, "IRQ_STATUS cleared, IRQ_ENABLE 4");
+
+    // a set and a clear of bit 2 in one cycle: the set wins
+    pulse_sent(stopped);
+    expect_stopped_irq(1'b1, "IRQ_STATUS 5, IRQ_ENABLE 4");
+    dips = 0;
+    fork
+      write_against_sent(32'h4, 1'b0, 32'h5, "clear of bit 2 with a stopped pose", 1'b1);
+      repeat (40) begin
+        @(posedge clk);
+        #1;
+        dips = dips + int'(!irq);
+      end
+    join
+    stopped_steps = stopped_steps + 2;
+    check(dips == 0, $sformatf("irq fell %0d times with bit 2 cleared against a stopped pose", dips));
+    write_against_sent(32'h7, 1'b1, 32'h7, "clear of all with a failed and stopped pose", 1'b1);
+    write_against_sent(32'h4, 1'b1, 32'h3, "clear of bit 2 with a failed pose", 1'b0);
+    write_against_sent(32'h3, 1'b0, 32'h5, "clear of bits 0 and 1 with a stopped pose", 1'b1);
+    write_against_sent(32'h0, 1'b0, 32'h5, "write of 0 with a stopped pose", 1'b1);
+    stopped_steps = stopped_steps + 8;
+
+    // A driver of release 2.0 enables every bit and clears with 3: irq
+    // stays high after a stopped pose until bit 2 is cleared.
+    reg_write(A_IRQ_STATUS, 32'h7);
+    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_read(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE FFFFFFFF");
+    expect_stopped_irq(1'b0, "IRQ_STATUS 0, IRQ_ENABLE FFFFFFFF");
+    pulse_sent(stopped);
+    reg_write(A_IRQ_STATUS, 32'h3);
+    dips = 0;
+    repeat (200) begin
+      @(posedge clk);
+      #1;
+      dips = dips + int'(!irq);
+    end
+    stopped_steps = stopped_steps + 1;
+    check(dips == 0, $sformatf("irq low in %0d cycles with IRQ_STATUS 4 and IRQ_ENABLE 7", dips));
+    expect_status(32'h4, "stopped pose cleared with 3");
+    reg_write(A_IRQ_STATUS, 32'h4);
+    expect_stopped_irq(1'b0, "bit 2 cleared, IRQ_ENABLE 7");
+
+    // an APB reset alone leaves both registers, a core reset clears them
+    pulse_sent(too_few | stopped);
+    expect_status(32'h7, "before the APB reset");
+    apb_reset(RESET_PS);
+    stopped_steps = stopped_steps + 1;
+    check(irq === 1'b1, "irq low after the APB reset");
+    expect_status(32'h7, "IRQ_STATUS after the APB reset");
+    expect_read(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after the APB reset");
+    core_reset(RESET_PS);
+    stopped_steps = stopped_steps + 1;
+    check(irq === 1'b0, "irq high after the core reset");
+    expect_status(32'h0, "IRQ_STATUS after the core reset");
+    expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
+    pulse_sent(stopped);
+    expect_status(32'h5, "stopped pose after the core reset");
+    core_reset(RESET_PS);
+    $display("stopped pose: %0d directed checks, %0d writes against a sent", stopped_steps, collisions);
+  endtask
+
   // ------------------------------------------------------------------
   // reset sweeps
   // ------------------------------------------------------------------
@@ -925,6 +1109,7 @@
              script_length, register_min, register_max, list_min, list_max, back_to_back);
 
     failed_pose_tests();
+    stopped_pose_tests();
 
     sweep(1'b1, 1'b0, sweep_points);
     sweep(1'b0, 1'b1, sweep_points);
diff -ru a/tests/unit/apb/csr_script.py b/tests/unit/apb/csr_script.py
--- a/tests/unit/apb/csr_script.py
+++ b/tests/unit/apb/csr_script.py
@@ -2,7 +2,7 @@
 # csr_script.py
 # Register crossing test script with the status word of each pose sent
 # ------------------------------------------------------------------
-"""Unit bench script of model/csr.py, with failed poses.
+"""Unit bench script of model/csr.py, with failed and stopped poses.
 
 model/csr.py writes the script of tests/unit/apb/apb_tb.sv, but its sends
 carry no status word, so no step of it sets IRQ_STATUS[1] (release 1.2).
@@ -11,7 +11,8 @@
 step stays as the model draws it. The model's pose_sent(status) gives the
 expected IRQ_STATUS and irq of every later step. The status word goes in
 bits [15:0] of the OP_SENT line; the bench drives pose_sent_failed from its
-no_hypothesis (bit 1) and too_few (bit 2) bits, as ransac_pose_out does.
+no_hypothesis (bit 1) and too_few (bit 2) bits, and pose_sent_stopped from
+its refine_stopped bit (bit 4, release 2.1), as ransac_pose_out does.
 
 Same arguments and files as 'python3 -m model.csr'.
 """
@@ -27,11 +28,13 @@
 
 NO_HYPOTHESIS = 1
 TOO_FEW = 2
+REFINE_STOPPED = 4
 
 
 def random_status(rng):
     """A third of the poses fail, through either bit or both; the others
-    have any other bits of the word set."""
+    have any other bits of the word set. refine_stopped is drawn with the
+    rest, so about half the poses of each kind carry it."""
     word = rng.getrandbits(16)
     word &= ~((1 << NO_HYPOTHESIS) | (1 << TOO_FEW))
     pick = rng.randrange(6)
@@ -66,7 +69,7 @@
 
 
 def main():
-    parser = argparse.ArgumentParser(description="Write the register crossing's test script with failed poses")
+    parser = argparse.ArgumentParser(description="Write the register crossing's test script with failed and stopped poses")
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--num-hyp", type=int, default=model.NUM_HYP)
     parser.add_argument("--out", type=Path, required=True)
@@ -87,7 +90,10 @@
     sends = sum(1 for line in script.lines if int(line, 16) >> 188 == model.OP_SENT)
     failed = sum(1 for line in script.lines
                  if int(line, 16) >> 188 == model.OP_SENT and int(line, 16) & model.FAILED_STATUS)
-    print(f"{len(script.lines)} steps written to {args.out}, {sends} poses sent, {failed} failed")
+    stopped = sum(1 for line in script.lines
+                  if int(line, 16) >> 188 == model.OP_SENT and int(line, 16) & (1 << REFINE_STOPPED))
+    print(f"{len(script.lines)} steps written to {args.out}, {sends} poses sent, {failed} failed, "
+          f"{stopped} stopped")
 
 
 if __name__ == "__main__":
diff -ru a/tests/unit/apb/run.sh b/tests/unit/apb/run.sh
--- a/tests/unit/apb/run.sh
+++ b/tests/unit/apb/run.sh
@@ -80,7 +80,7 @@
   "gate_closed_in_reset@ransac_clock_gate@en | ~rst_n@en"
   "mux_select@ransac_clock_mux@\.B2 (test_mode)@.B2 (function_mode)"
   # release 1.2, failed-pose interrupt
-  "version_1_1@ransac_csr@24'h000101@24'h000100"
+  "version_2_0@ransac_csr@24'h000102@24'h000101"
   "fail_never_set@ransac_csr@irq_fail_status_next = 1'b1;@irq_fail_status_next = 1'b0;"
   "fail_set_by_sent@ransac_csr@if (pose_sent_failed) begin@if (pose_sent) begin"
   "fail_clear_wins@ransac_csr@if (pose_sent_failed) begin@if (pose_sent_failed \&\& !(register_write \&\& word == W_IRQ_STATUS)) begin"
@@ -92,8 +92,22 @@
   "fail_irq_from_sent_enable@ransac_csr@irq_fail_status_next \& irq_fail_enable_next@irq_fail_status_next \& irq_enable_next"
   "fail_status_not_reset@ransac_csr@irq_fail_status <= 1'b0;@irq_fail_status <= irq_fail_status;"
   "fail_enable_not_reset@ransac_csr@irq_fail_enable <= 1'b0;@irq_fail_enable <= irq_fail_enable;"
-  "fail_status_unread@ransac_csr@{30'd0, irq_fail_status, irq_status}@{31'd0, irq_status}"
-  "fail_enable_unread@ransac_csr@{30'd0, irq_fail_enable, irq_enable}@{31'd0, irq_enable}"
+  "fail_status_unread@ransac_csr@irq_fail_status, irq_status}@1'b0, irq_status}"
+  "fail_enable_unread@ransac_csr@irq_fail_enable, irq_enable}@1'b0, irq_enable}"
+  # release 2.1, refine-stopped interrupt
+  "stop_never_set@ransac_csr@irq_stop_status_next = 1'b1;@irq_stop_status_next = 1'b0;"
+  "stop_set_by_sent@ransac_csr@if (pose_sent_stopped) begin@if (pose_sent) begin"
+  "stop_set_by_failed@ransac_csr@if (pose_sent_stopped) begin@if (pose_sent_failed) begin"
+  "stop_clear_wins@ransac_csr@if (pose_sent_stopped) begin@if (pose_sent_stopped \&\& !(register_write \&\& word == W_IRQ_STATUS)) begin"
+  "stop_cleared_by_bit_1@ransac_csr@req_strb\[0\] \&\& req_wdata\[2\]@req_strb[0] \&\& req_wdata[1]"
+  "stop_clear_ignores_strobe@ransac_csr@req_strb\[0\] \&\& req_wdata\[2\]@req_wdata[2]"
+  "stop_enable_from_bit_1@ransac_csr@irq_stop_enable_next = req_wdata\[2\]@irq_stop_enable_next = req_wdata[1]"
+  "stop_irq_ignores_enable@ransac_csr@irq_stop_status_next \& irq_stop_enable_next@irq_stop_status_next"
+  "stop_irq_dropped@ransac_csr@| (irq_stop_status_next \& irq_stop_enable_next)@"
+  "stop_status_not_reset@ransac_csr@irq_stop_status <= 1'b0;@irq_stop_status <= irq_stop_status;"
+  "stop_enable_not_reset@ransac_csr@irq_stop_enable <= 1'b0;@irq_stop_enable <= irq_stop_enable;"
+  "stop_status_unread@ransac_csr@irq_stop_status, irq_fail_status@1'b0, irq_fail_status"
+  "stop_enable_unread@ransac_csr@irq_stop_enable, irq_fail_enable@1'b0, irq_fail_enable"
 )
 
 one_mutant() {
@@ -170,7 +184,7 @@
 if [[ $line == "WRAPPERS PASS" ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
 for seed in $seeds; do
   line=$(run_apb "$out/main" "$seed")
-  echo "apb seed $seed: $(grep -E '^(seed|script|failed pose|sweep|access)' "$out/main/run_apb_$seed.log" | tr '\n' ';') $line"
+  echo "apb seed $seed: $(grep -E '^(seed|script|failed pose|stopped pose|sweep|access)' "$out/main/run_apb_$seed.log" | tr '\n' ';') $line"
   if [[ $line == "APB PASS" ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
 done
 echo "$passed passed, $failed failed"
diff -ru a/tests/unit/datapath/tb_pose_out.sv b/tests/unit/datapath/tb_pose_out.sv
--- a/tests/unit/datapath/tb_pose_out.sv
+++ b/tests/unit/datapath/tb_pose_out.sv
@@ -8,7 +8,8 @@
 // (bit 2), never for its other bits. A stalled output lets the next pose
 // load at the earliest edge after the sent, with failure bits that differ
 // from those of the pose sent, so a failure taken from the status input or
-// from a last_status written at the load would show.
+// from a last_status written at the load would show. sent_stopped
+// (release 2.1) is checked the same way against refine_stopped (bit 4).
 
 module tb_pose_out;
 
@@ -31,12 +32,14 @@
   logic        pose_ready = 1'b0;
   logic        sent;
   logic        sent_failed;
+  logic        sent_stopped;
 
   ransac_pose_out dut (.*);
 
   // status word bits that mark a failed pose
   localparam int NO_HYPOTHESIS = 1;
   localparam int TOO_FEW       = 2;
+  localparam int REFINE_STOPPED = 4;
 
   function automatic bit failed(input logic [15:0] word);
     return word[NO_HYPOTHESIS] || word[TOO_FEW];
@@ -69,6 +72,9 @@
   int          beat_in_pose = 0;
   bit          sent_due = 1'b0;
   bit          failed_due = 1'b0;
+  bit          stopped_due = 1'b0;
+  int          sent_stopped_count = 0;
+  int          sent_not_stopped = 0;
   int          sent_ok = 0;
   int          sent_no_hypothesis = 0;
   int          sent_too_few = 0;
@@ -89,8 +95,13 @@
       if (sent_failed !== (sent_due && failed_due))
         fail($sformatf("sent_failed %0d with sent %0d, expected %0d", sent_failed, sent,
                        sent_due && failed_due));
-      sent_due   = 1'b0;
-      failed_due = 1'b0;
+      checks++;
+      if (sent_stopped !== (sent_due && stopped_due))
+        fail($sformatf("sent_stopped %0d with sent %0d, expected %0d", sent_stopped, sent,
+                       sent_due && stopped_due));
+      sent_due    = 1'b0;
+      failed_due  = 1'b0;
+      stopped_due = 1'b0;
 
       // a beat holds until it is taken
       if (held) begin
@@ -115,6 +126,11 @@
           // the last beat carries the status word of the pose being sent
           if (beat_in_pose == 3) begin
             failed_due = failed(beat[63:48]);
+            stopped_due = beat[48 + REFINE_STOPPED];
+            if (stopped_due)
+              sent_stopped_count++;
+            else
+              sent_not_stopped++;
             if (beat[48 + NO_HYPOTHESIS] && beat[48 + TOO_FEW])
               sent_both++;
             else if (beat[48 + NO_HYPOTHESIS])
@@ -163,14 +179,18 @@
   // next pose at load_valid, so that it loads at exactly that edge.
   logic [15:0] last_status_model;
   logic        failed_from_last;
+  logic        stopped_from_last;
   int          early_loads_differing = 0;
+  int          early_loads_stopped_differing = 0;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       last_status_model <= '0;
       failed_from_last  <= 1'b0;
+      stopped_from_last <= 1'b0;
     end else begin
       failed_from_last <= pose_valid && pose_ready && pose_last && failed(last_status_model);
+      stopped_from_last <= pose_valid && pose_ready && pose_last && last_status_model[REFINE_STOPPED];
       if (load_valid && load_ready)
         last_status_model <= status;
     end
@@ -188,6 +208,17 @@
                             sent && failed(last_status_model)));
       if (sent && load_valid && load_ready && failed(status) != failed(last_status_model))
         early_loads_differing++;
+      checks++;
+      assert (sent_stopped === stopped_from_last)
+        else fail($sformatf("sent_stopped %0d, from last_status registered with sent %0d",
+                            sent_stopped, stopped_from_last));
+      checks++;
+      assert (sent_stopped === (sent && last_status_model[REFINE_STOPPED]))
+        else fail($sformatf("sent_stopped %0d, sent && last_status refine_stopped %0d", sent_stopped,
+                            sent && last_status_model[REFINE_STOPPED]));
+      if (sent && load_valid && load_ready
+          && status[REFINE_STOPPED] != last_status_model[REFINE_STOPPED])
+        early_loads_stopped_differing++;
     end
   end
 
@@ -274,6 +305,15 @@
     if (sent_failed)
       fail("sent_failed high during reset");
     checks++;
+    if (sent_stopped)
+      fail("sent_stopped high during reset");
+    checks++;
+    if (sent_stopped_count == 0 || sent_not_stopped == 0)
+      fail("refine_stopped was never sent set, or never clear");
+    checks++;
+    if (early_loads_stopped_differing == 0)
+      fail("no next pose loaded at the earliest edge with another refine_stopped");
+    checks++;
     if (sent_ok == 0 || sent_no_hypothesis == 0 || sent_too_few == 0 || sent_both == 0
         || sent_other_bits == 0)
       fail("a kind of status word was never sent");
@@ -281,9 +321,9 @@
     if (early_loads_differing == 0)
       fail("no next pose loaded at the earliest edge with other failure bits");
 
-    $display("tb_pose_out: %0d poses sent (%0d good, %0d good with other status bits, %0d no_hypothesis, %0d too_few, %0d both), %0d loaded at the earliest edge after a sent with other failure bits, %0d checks, %0d errors",
+    $display("tb_pose_out: %0d poses sent (%0d good, %0d good with other status bits, %0d no_hypothesis, %0d too_few, %0d both; %0d refine_stopped), %0d loaded at the earliest edge after a sent with other failure bits, %0d with another refine_stopped, %0d checks, %0d errors",
              poses_sent, sent_ok, sent_other_bits, sent_no_hypothesis, sent_too_few, sent_both,
-             early_loads_differing, checks, errors);
+             sent_stopped_count, early_loads_differing, early_loads_stopped_differing, checks, errors);
     if (errors == 0)
       $display("PASS tb_pose_out");
     else
