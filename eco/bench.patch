diff -ru a/tb/prestatyn_ransac_tb.sv b/tb/prestatyn_ransac_tb.sv
--- a/tb/prestatyn_ransac_tb.sv
+++ b/tb/prestatyn_ransac_tb.sv
@@ -41,7 +41,12 @@
   localparam logic [31:0] THRESH_MASK  = 32'h0000FFFF;
   localparam logic [31:0] ZMIN_MASK    = 32'h0003FFFF;
   localparam logic [31:0] SEED_MASK    = 32'hFFFFFFFF;
-  localparam logic [31:0] ENABLE_MASK  = 32'h00000001;
+  localparam logic [31:0] ENABLE_MASK  = 32'h00000003;
+  localparam logic [31:0] VERSION_VALUE = {24'h000101, 8'(ransac_pkg::NUM_HYP)};
+
+  // status word bits that mark a failed pose
+  localparam int          STATUS_NO_HYPOTHESIS = 1;
+  localparam int          STATUS_TOO_FEW       = 2;
 
   // timing rules
   localparam real         RESET_NS          = 80.0;
@@ -217,7 +222,7 @@
   logic [31:0]  shadow_zmin;
   logic [31:0]  shadow_seed;
   logic [31:0]  shadow_enable;
-  logic         shadow_irq;
+  logic [1:0]   shadow_irq;
   problem_t     list_owner [2];
   bit           list_owned [2];
 
@@ -305,6 +310,12 @@
     return {problem.number[7:0], case_status(problem.slot)[7:0]};
   endfunction
 
+  function automatic bit pose_failed(problem_t problem);
+    logic [15:0] status;
+    status = case_status(problem.slot);
+    return status[STATUS_NO_HYPOTHESIS] || status[STATUS_TOO_FEW];
+  endfunction
+
   task automatic load_case(input int slot, input string name);
     logic [127:0] header;
     case_words[slot * CASE_WORDS + HEADER_WORD] = '0;
@@ -385,7 +396,10 @@
       last_sent_cycle = cycle;
       poses_done++;
       last_status = data[63:48];
-      shadow_irq = 1'b1;
+      shadow_irq[0] = 1'b1;
+      if (pose_failed(problem)) begin
+        shadow_irq[1] = 1'b1;
+      end
       if (case_has_list(problem.slot)) begin
         list_owner[problem.number % 2] = problem;
         list_owned[problem.number % 2] = 1'b1;
@@ -436,7 +450,7 @@
     shadow_zmin     = ZMIN_RESET;
     shadow_seed     = SEED_RESET;
     shadow_enable   = '0;
-    shadow_irq      = 1'b0;
+    shadow_irq      = '0;
     list_owned[0]   = 1'b0;
     list_owned[1]   = 1'b0;
     progress();
@@ -700,8 +714,8 @@
     read_reg(ADDR_STATUS, status);
     check(status == {last_status, 8'(poses_done), 8'h00},
           $sformatf("idle STATUS reads %h, expected %h", status, {last_status, 8'(poses_done), 8'h00}));
-    expect_reg(ADDR_IRQ_STATUS, {31'b0, shadow_irq});
-    check(irq == (shadow_irq & shadow_enable[0]), $sformatf("irq is %0d when idle", irq));
+    expect_reg(ADDR_IRQ_STATUS, {30'b0, shadow_irq});
+    check(irq == |(shadow_irq & shadow_enable[1:0]), $sformatf("irq is %0d when idle", irq));
     for (int list = 0; list < 2; list++) begin
       if (list_owned[list]) begin
         check_list(list_owner[list]);
@@ -738,7 +752,7 @@
 
     expect_reg(ADDR_ID, ID_VALUE);
     $display("INFO register read on the test clock takes %0d clk cycles", access_cycles());
-    expect_reg(ADDR_VERSION, {24'h000100, 8'(ransac_pkg::NUM_HYP)});
+    expect_reg(ADDR_VERSION, VERSION_VALUE);
     seed_value   = $urandom;
     thresh_value = {shadow_thresh[31:8], 8'(seed_value)} & THRESH_MASK;
     write_reg(ADDR_SEED, seed_value);
@@ -998,7 +1012,7 @@
     rw_mask  = '{THRESH_MASK, ZMIN_MASK, SEED_MASK, ENABLE_MASK};
     rw_reset = '{THRESH_RESET, ZMIN_RESET, SEED_RESET, 32'h0};
     ro_addr  = '{ADDR_ID, ADDR_VERSION, ADDR_STATUS, ADDR_LIST0_INFO, ADDR_LIST1_INFO};
-    ro_value = '{ID_VALUE, {24'h000100, 8'(ransac_pkg::NUM_HYP)}, 32'h0, 32'h0, 32'h0};
+    ro_value = '{ID_VALUE, VERSION_VALUE, 32'h0, 32'h0, 32'h0};
 
     // reset values
     for (int index = 0; index < 5; index++) begin
@@ -1080,7 +1094,7 @@
     expect_reg(ADDR_IRQ_STATUS, 32'h1);
     check(irq == 1'b1, "irq dropped on a write of zero");
     write_reg(ADDR_IRQ_STATUS, 32'h1);
-    shadow_irq = 1'b0;
+    shadow_irq[0] = 1'b0;
     expect_reg(ADDR_IRQ_STATUS, 32'h0);
     wait_cycles(IRQ_DELAY_CYCLES);
     check(irq == 1'b0, "irq still high after IRQ_STATUS was cleared");
@@ -1097,7 +1111,7 @@
     wait_cycles(IRQ_DELAY_CYCLES);
     check(irq == 1'b1, "irq low after enabling a pending event");
     write_reg(ADDR_IRQ_STATUS, 32'h1);
-    shadow_irq = 1'b0;
+    shadow_irq[0] = 1'b0;
     wait_cycles(IRQ_DELAY_CYCLES);
     check(irq == 1'b0, "irq high after clearing");
 
@@ -1136,6 +1150,273 @@
 
     registers_on_test_clock();
     expect_reset_values();
+    test_pose_failed();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Failed-pose interrupt
+  // ------------------------------------------------------------------
+
+  typedef enum {LANDED_BEFORE, LANDED_SAME, LANDED_AFTER} landing_t;
+
+  task automatic clear_irq_status();
+    write_reg(ADDR_IRQ_STATUS, 32'h3);
+    shadow_irq = '0;
+  endtask
+
+  task automatic set_enable(input logic [31:0] value);
+    write_reg(ADDR_IRQ_ENABLE, value);
+    shadow_enable = value;
+  endtask
+
+  // irq settles within IRQ_DELAY_CYCLES of a register write
+  task automatic expect_irq(input logic expected, input string what);
+    wait_cycles(IRQ_DELAY_CYCLES);
+    check(irq == expected, $sformatf("irq is %0d with %s", irq, what));
+  endtask
+
+  // Edges at which the last beats of `count` poses are accepted, and the
+  // first edge at which irq is seen high (-1 if none), watched for `extra`
+  // edges after the last pose
+  task automatic watch_poses(input int count, input int extra, output longint last_beats [$],
+                             output longint irq_rise);
+    irq_rise = -1;
+    last_beats.delete();
+    while (last_beats.size() < count || extra > 0) begin
+      @(posedge clk);
+      if (irq && irq_rise < 0) begin
+        irq_rise = cycle;
+      end
+      if (last_beats.size() < count) begin
+        if (pose_valid && pose_ready && pose_last) begin
+          last_beats.push_back(cycle);
+        end
+      end else begin
+        extra--;
+      end
+    end
+  endtask
+
+  // cycles from the end of a send until the pose output offers the pose
+  task automatic solve_time(output longint cycles);
+    longint start;
+    start = cycle;
+    while (!pose_valid) begin
+      @(posedge clk);
+    end
+    cycles = cycle - start;
+  endtask
+
+  // Two problems whose poses leave back to back from a stalled output. The
+  // second pose waits in the sequencer while the first is held, so it is
+  // loaded, and last_status written, in the cycle after the first is sent.
+  // Only IRQ_ENABLE[1] is set: irq must rise for the failed pose exactly
+  // `latency` edges after its last beat, never for the good one.
+  task automatic back_to_back(input int first, input int second, input longint second_solve,
+                              input longint latency);
+    longint last_beats [$];
+    longint irq_rise;
+    longint next_offered;
+    int     failed;
+    clear_irq_status();
+    set_enable(32'h2);
+    check(irq == 1'b0, "irq high before the back-to-back poses");
+    failed = pose_failed('{slot: first, number: 0}) ? 0 : 1;
+
+    ready_percent = 0;
+    send(first);
+    while (!pose_valid) begin
+      @(posedge clk);
+    end
+    send(second);
+    wait_cycles(int'(second_solve));
+    check(irq == 1'b0, "irq high while the output was stalled");
+
+    ready_percent = 100;
+    watch_poses(2, int'(latency) + 4, last_beats, irq_rise);
+    next_offered = last_beats[1] - 3;
+    check(next_offered == last_beats[0] + 2,
+          $sformatf("second pose offered %0d edges after the first, so it was not waiting",
+                    next_offered - last_beats[0]));
+    check(irq_rise == last_beats[failed] + latency,
+          $sformatf("%s then %s: irq rose at edge %0d, last beats at %0d and %0d, expected %0d",
+                    case_name[first], case_name[second], irq_rise, last_beats[0], last_beats[1],
+                    last_beats[failed] + latency));
+    check_idle();
+    expect_reg(ADDR_IRQ_STATUS, 32'h3);
+  endtask
+
+  // A write of 1 to IRQ_STATUS[index] against the sent of a failed pose
+  // held on its last beat, which is let go `delay` edges after the write
+  // starts. The bench cannot see when the write reaches the core, so irq,
+  // enabled for that bit alone and high beforehand, tells: a dip means the
+  // write landed before the sent, no change means in its cycle, a fall
+  // that stays means after it. A second failed pose waits behind the first
+  // so that the next status is loaded in the same cycle.
+  task automatic clear_against_sent(input int index, input int delay, input int slot,
+                                    output landing_t landing);
+    logic [31:0] status;
+    bit          written;
+    bit          sent;
+    bit          fell;
+    bit          rose;
+    int          done_before;
+    hold_beat = 3;
+    send(slot);
+    send(slot);
+    while (!(pose_valid && sink_beat == 3)) begin
+      @(posedge clk);
+    end
+    wait_cycles(200);
+    check(irq == 1'b1, $sformatf("irq low before the clear of bit %0d", index));
+
+    written     = 1'b0;
+    sent        = 1'b0;
+    fell        = 1'b0;
+    rose        = 1'b0;
+    done_before = poses_done;
+    fork
+      begin
+        write_reg(ADDR_IRQ_STATUS, 32'(1 << index));
+        written = 1'b1;
+      end
+      begin
+        wait (apb.busy);
+        wait_cycles(delay);
+        @(negedge clk);
+        hold_beat = -1;
+        wait (poses_done == done_before + 1);
+        hold_beat = 3;
+        wait_cycles(IRQ_DELAY_CYCLES);
+        sent = 1'b1;
+      end
+      while (!(written && sent)) begin
+        @(posedge clk);
+        if (!irq) begin
+          fell = 1'b1;
+        end else if (fell) begin
+          rose = 1'b1;
+        end
+      end
+    join
+    landing = !fell ? LANDED_SAME : rose ? LANDED_BEFORE : LANDED_AFTER;
+
+    read_reg(ADDR_IRQ_STATUS, status);
+    shadow_irq        = 2'b11;
+    shadow_irq[index] = landing != LANDED_AFTER;
+    check(status == {30'b0, shadow_irq},
+          $sformatf("clear of bit %0d landing %s: IRQ_STATUS reads %h", index, landing.name(), status));
+    check(irq == shadow_irq[index], $sformatf("irq %0d after the clear of bit %0d", irq, index));
+
+    hold_beat = -1;
+    wait_idle();
+  endtask
+
+  task automatic test_pose_failed();
+    longint   last_beats [$];
+    longint   irq_rise;
+    longint   latency;
+    longint   good_solve;
+    landing_t landing;
+    int       same;
+    load_case(0, "small_8");
+    load_case(1, "formats_last_1");
+    load_case(2, "degenerate_duplicate");
+    ready_percent = 100;
+    hold_beat     = -1;
+
+    // version
+    expect_reg(ADDR_VERSION, VERSION_VALUE);
+
+    // a good pose sets bit 0 alone, a too_few pose both
+    clear_irq_status();
+    send(0);
+    check_idle();
+    expect_reg(ADDR_IRQ_STATUS, 32'h1);
+    clear_irq_status();
+    send(1);
+    check_idle();
+    expect_reg(ADDR_IRQ_STATUS, 32'h3);
+
+    // each bit clears alone, and only with its strobe
+    write_reg(ADDR_IRQ_STATUS, 32'h3, 4'b1110);
+    expect_reg(ADDR_IRQ_STATUS, 32'h3);
+    write_reg(ADDR_IRQ_STATUS, 32'hFFFFFFFC);
+    expect_reg(ADDR_IRQ_STATUS, 32'h3);
+    write_reg(ADDR_IRQ_STATUS, 32'h1);
+    expect_reg(ADDR_IRQ_STATUS, 32'h2);
+    shadow_irq = 2'b10;
+
+    // irq with each enable bit alone, status 2'b10 then 2'b01
+    set_enable(32'h1);
+    expect_irq(1'b0, "IRQ_STATUS 2 and IRQ_ENABLE 1");
+    set_enable(32'h2);
+    expect_irq(1'b1, "IRQ_STATUS 2 and IRQ_ENABLE 2");
+    write_reg(ADDR_IRQ_STATUS, 32'h2);
+    shadow_irq = 2'b00;
+    expect_reg(ADDR_IRQ_STATUS, 32'h0);
+    expect_irq(1'b0, "IRQ_STATUS cleared and IRQ_ENABLE 2");
+    send(1);
+    check_idle();
+    write_reg(ADDR_IRQ_STATUS, 32'h2);
+    shadow_irq = 2'b01;
+    expect_reg(ADDR_IRQ_STATUS, 32'h1);
+    expect_irq(1'b0, "IRQ_STATUS 1 and IRQ_ENABLE 2");
+    set_enable(32'h1);
+    expect_irq(1'b1, "IRQ_STATUS 1 and IRQ_ENABLE 1");
+    set_enable(32'h0);
+    expect_irq(1'b0, "IRQ_STATUS 1 and IRQ_ENABLE 0");
+
+    // latency of bit 0 from the last beat of a pose, bit 1 must match it
+    set_enable(32'h1);
+    clear_irq_status();
+    expect_irq(1'b0, "IRQ_STATUS cleared and IRQ_ENABLE 1");
+    send(1);
+    watch_poses(1, 4, last_beats, irq_rise);
+    latency = irq_rise - last_beats[0];
+    $display("INFO irq seen %0d edges after the last pose beat", latency);
+    check(irq_rise > last_beats[0], "irq high before the last pose beat");
+    check_idle();
+
+    // failed and good poses back to back from a stalled output
+    ready_percent = 0;
+    send(0);
+    solve_time(good_solve);
+    ready_percent = 100;
+    check_idle();
+    $display("INFO small_8 solved in %0d cycles", good_solve);
+    back_to_back(0, 1, 400, latency);
+    back_to_back(2, 0, good_solve + good_solve / 4 + 1000, latency);
+
+    // set wins over a clear in the cycle of the sent, for each bit
+    for (int index = 0; index < 2; index++) begin
+      set_enable(32'(1 << index));
+      expect_irq(1'b1, $sformatf("IRQ_STATUS 3 and IRQ_ENABLE %0d", 1 << index));
+      same = 0;
+      for (int pass = 0; pass < 3 && same == 0; pass++) begin
+        for (int delay = 0; delay <= 24; delay++) begin
+          clear_against_sent(index, delay, 1, landing);
+          if (landing == LANDED_SAME) begin
+            same++;
+            $display("INFO clear of bit %0d in the cycle of the sent at delay %0d", index, delay);
+          end else if (same > 0 && landing == LANDED_BEFORE) begin
+            break;
+          end
+        end
+      end
+      check(same > 0, $sformatf("no clear of IRQ_STATUS[%0d] landed in the cycle of a sent", index));
+    end
+    check_idle();
+
+    // a core reset clears both bits of both registers
+    set_enable(32'h3);
+    expect_reg(ADDR_IRQ_STATUS, 32'h3);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h3);
+    check(irq == 1'b1, "irq low before the core reset");
+    core_reset();
+    access_after_core_reset();
+    expect_reset_values();
+    check(irq == 1'b0, "irq high after core reset");
   endtask
 
   task automatic test_backpressure();
@@ -1193,6 +1474,7 @@
       end
       load_case(index % CASE_SLOTS, names[index]);
       configure(index % CASE_SLOTS);
+      clear_irq_status();
       send(index % CASE_SLOTS, gap_percent);
       check_idle();
     end
@@ -1299,6 +1581,7 @@
       "reset_apb":    test_reset_apb();
       "reset_both":   test_reset_both();
       "registers":    test_registers();
+      "pose_failed":  test_pose_failed();
       "backpressure": test_backpressure();
       "geometry":     run_cases('{"geometry_translation", "geometry_depth", "geometry_corners"}, 0);
       "formats":      run_cases('{"formats_last_1", "formats_last_2", "formats_last_3", "formats_last_4",
