diff -ru a/tb/prestatyn_ransac_tb.sv b/tb/prestatyn_ransac_tb.sv
--- a/tb/prestatyn_ransac_tb.sv
+++ b/tb/prestatyn_ransac_tb.sv
@@ -41,12 +41,13 @@
   localparam logic [31:0] THRESH_MASK  = 32'h0000FFFF;
   localparam logic [31:0] ZMIN_MASK    = 32'h0003FFFF;
   localparam logic [31:0] SEED_MASK    = 32'hFFFFFFFF;
-  localparam logic [31:0] ENABLE_MASK  = 32'h00000003;
-  localparam logic [31:0] VERSION_VALUE = {24'h000101, 8'(ransac_pkg::NUM_HYP)};
+  localparam logic [31:0] ENABLE_MASK  = 32'h00000007;
+  localparam logic [31:0] VERSION_VALUE = {24'h000102, 8'(ransac_pkg::NUM_HYP)};
 
   // status word bits that mark a failed pose
   localparam int          STATUS_NO_HYPOTHESIS = 1;
   localparam int          STATUS_TOO_FEW       = 2;
+  localparam int          STATUS_REFINE_STOPPED = 4;
 
   // timing rules
   localparam real         RESET_NS          = 80.0;
@@ -59,6 +60,9 @@
   localparam int          LIST_CYCLES_MAX   = 9;
   localparam int          RESET_ERROR_CYCLES = 8;
   localparam int          IRQ_DELAY_CYCLES  = 16;
+  // irq reads the set in the second cycle after the one that takes the
+  // fourth beat, as the pose output registers its event
+  localparam int          IRQ_SET_EDGES     = 2;
   localparam longint      WATCHDOG_CYCLES   = 600000;
   localparam longint      RUN_LIMIT_CYCLES  = 8000000;
 
@@ -222,7 +226,7 @@
   logic [31:0]  shadow_zmin;
   logic [31:0]  shadow_seed;
   logic [31:0]  shadow_enable;
-  logic [1:0]   shadow_irq;
+  logic [2:0]   shadow_irq;
   problem_t     list_owner [2];
   bit           list_owned [2];
 
@@ -316,6 +320,10 @@
     return status[STATUS_NO_HYPOTHESIS] || status[STATUS_TOO_FEW];
   endfunction
 
+  function automatic bit pose_stopped(problem_t problem);
+    return case_status(problem.slot)[STATUS_REFINE_STOPPED];
+  endfunction
+
   task automatic load_case(input int slot, input string name);
     logic [127:0] header;
     case_words[slot * CASE_WORDS + HEADER_WORD] = '0;
@@ -400,6 +408,9 @@
       if (pose_failed(problem)) begin
         shadow_irq[1] = 1'b1;
       end
+      if (pose_stopped(problem)) begin
+        shadow_irq[2] = 1'b1;
+      end
       if (case_has_list(problem.slot)) begin
         list_owner[problem.number % 2] = problem;
         list_owned[problem.number % 2] = 1'b1;
@@ -714,8 +725,8 @@
     read_reg(ADDR_STATUS, status);
     check(status == {last_status, 8'(poses_done), 8'h00},
           $sformatf("idle STATUS reads %h, expected %h", status, {last_status, 8'(poses_done), 8'h00}));
-    expect_reg(ADDR_IRQ_STATUS, {30'b0, shadow_irq});
-    check(irq == |(shadow_irq & shadow_enable[1:0]), $sformatf("irq is %0d when idle", irq));
+    expect_reg(ADDR_IRQ_STATUS, {29'b0, shadow_irq});
+    check(irq == |(shadow_irq & shadow_enable[2:0]), $sformatf("irq is %0d when idle", irq));
     for (int list = 0; list < 2; list++) begin
       if (list_owned[list]) begin
         check_list(list_owner[list]);
@@ -1151,6 +1162,7 @@
     registers_on_test_clock();
     expect_reset_values();
     test_pose_failed();
+    test_refine_stopped();
   endtask
 
   // ------------------------------------------------------------------
@@ -1160,7 +1172,7 @@
   typedef enum {LANDED_BEFORE, LANDED_SAME, LANDED_AFTER} landing_t;
 
   task automatic clear_irq_status();
-    write_reg(ADDR_IRQ_STATUS, 32'h3);
+    write_reg(ADDR_IRQ_STATUS, 32'h7);
     shadow_irq = '0;
   endtask
 
@@ -1207,21 +1219,30 @@
     cycles = cycle - start;
   endtask
 
+  function automatic bit pose_sets(int index, problem_t problem);
+    case (index)
+      0:       return 1'b1;
+      1:       return pose_failed(problem);
+      default: return pose_stopped(problem);
+    endcase
+  endfunction
+
   // Two problems whose poses leave back to back from a stalled output. The
   // second pose waits in the sequencer while the first is held, so it is
   // loaded, and last_status written, in the cycle after the first is sent.
-  // Only IRQ_ENABLE[1] is set: irq must rise for the failed pose exactly
-  // `latency` edges after its last beat, never for the good one.
+  // Only IRQ_ENABLE[index] is set: irq must rise for the pose that sets
+  // that bit exactly `latency` edges after its last beat, never for the
+  // other one.
   task automatic back_to_back(input int first, input int second, input longint second_solve,
-                              input longint latency);
+                              input longint latency, input int index = 1);
     longint last_beats [$];
     longint irq_rise;
     longint next_offered;
     int     failed;
     clear_irq_status();
-    set_enable(32'h2);
+    set_enable(32'(1 << index));
     check(irq == 1'b0, "irq high before the back-to-back poses");
-    failed = pose_failed('{slot: first, number: 0}) ? 0 : 1;
+    failed = pose_sets(index, '{slot: first, number: 0}) ? 0 : 1;
 
     ready_percent = 0;
     send(first);
@@ -1243,7 +1264,6 @@
                     case_name[first], case_name[second], irq_rise, last_beats[0], last_beats[1],
                     last_beats[failed] + latency));
     check_idle();
-    expect_reg(ADDR_IRQ_STATUS, 32'h3);
   endtask
 
   // A write of 1 to IRQ_STATUS[index] against the sent of a failed pose
@@ -1302,9 +1322,9 @@
     landing = !fell ? LANDED_SAME : rose ? LANDED_BEFORE : LANDED_AFTER;
 
     read_reg(ADDR_IRQ_STATUS, status);
-    shadow_irq        = 2'b11;
+    shadow_irq        = 3'b011;
     shadow_irq[index] = landing != LANDED_AFTER;
-    check(status == {30'b0, shadow_irq},
+    check(status == {29'b0, shadow_irq},
           $sformatf("clear of bit %0d landing %s: IRQ_STATUS reads %h", index, landing.name(), status));
     check(irq == shadow_irq[index], $sformatf("irq %0d after the clear of bit %0d", irq, index));
 
@@ -1345,7 +1365,7 @@
     expect_reg(ADDR_IRQ_STATUS, 32'h3);
     write_reg(ADDR_IRQ_STATUS, 32'h1);
     expect_reg(ADDR_IRQ_STATUS, 32'h2);
-    shadow_irq = 2'b10;
+    shadow_irq = 3'b010;
 
     // irq with each enable bit alone, status 2'b10 then 2'b01
     set_enable(32'h1);
@@ -1353,13 +1373,13 @@
     set_enable(32'h2);
     expect_irq(1'b1, "IRQ_STATUS 2 and IRQ_ENABLE 2");
     write_reg(ADDR_IRQ_STATUS, 32'h2);
-    shadow_irq = 2'b00;
+    shadow_irq = 3'b000;
     expect_reg(ADDR_IRQ_STATUS, 32'h0);
     expect_irq(1'b0, "IRQ_STATUS cleared and IRQ_ENABLE 2");
     send(1);
     check_idle();
     write_reg(ADDR_IRQ_STATUS, 32'h2);
-    shadow_irq = 2'b01;
+    shadow_irq = 3'b001;
     expect_reg(ADDR_IRQ_STATUS, 32'h1);
     expect_irq(1'b0, "IRQ_STATUS 1 and IRQ_ENABLE 2");
     set_enable(32'h1);
@@ -1376,6 +1396,7 @@
     latency = irq_rise - last_beats[0];
     $display("INFO irq seen %0d edges after the last pose beat", latency);
     check(irq_rise > last_beats[0], "irq high before the last pose beat");
+    check(latency == IRQ_SET_EDGES, $sformatf("irq seen %0d edges after the last pose beat", latency));
     check_idle();
 
     // failed and good poses back to back from a stalled output
@@ -1419,6 +1440,347 @@
     check(irq == 1'b0, "irq high after core reset");
   endtask
 
+  // ------------------------------------------------------------------
+  // Refine-stopped interrupt
+  // ------------------------------------------------------------------
+
+  task automatic clear_bits(input logic [31:0] value);
+    write_reg(ADDR_IRQ_STATUS, value);
+    shadow_irq &= ~value[2:0];
+  endtask
+
+  task automatic irq_held(input int count, input string what);
+    int low;
+    low = 0;
+    repeat (count) begin
+      @(posedge clk);
+      low += int'(!irq);
+    end
+    check(low == 0, $sformatf("irq low in %0d of %0d cycles with %s", low, count, what));
+  endtask
+
+  // irq for every IRQ_ENABLE value over bits 0 to 2, IRQ_STATUS standing
+  task automatic enable_sweep(input logic [2:0] status);
+    check(shadow_irq == status, $sformatf("IRQ_STATUS %0d expected, the bench holds %0d", status, shadow_irq));
+    expect_reg(ADDR_IRQ_STATUS, {29'b0, status});
+    for (int value = 0; value < 8; value++) begin
+      set_enable(32'(value));
+      expect_reg(ADDR_IRQ_ENABLE, 32'(value));
+      expect_irq(|(status & 3'(value)), $sformatf("IRQ_STATUS %0d and IRQ_ENABLE %0d", status, value));
+    end
+  endtask
+
+  // A write of 1 to IRQ_STATUS[index] against the fourth beat of a pose of
+  // `slot`, which is held until the bench lets it go. The bit is set and
+  // enabled alone beforehand, so irq falls in the cycle after the one in
+  // which the clear lands and gives that cycle, unless the set wins.
+  // lead[half] is the landing cycle less the cycle in which the write
+  // starts, as last seen for a start in that half of the clk period. The
+  // beat is let go so that the clear lands `aim` cycles after the cycle
+  // that takes it, and `offset` returns where it did land.
+  task automatic clear_against_accept(input int index, input int slot, input int aim,
+                                      inout int lead [2], output int offset);
+    bit          readings [longint];
+    logic [31:0] status;
+    longint      start;
+    longint      accepted;
+    longint      released;
+    longint      landed;
+    int          half;
+    int          done_before;
+    bit          written;
+    bit          sent;
+    bit          expected;
+    hold_beat = 3;
+    send(slot);
+    while (!(pose_valid && sink_beat == 3)) begin
+      @(posedge clk);
+    end
+    wait_cycles(IRQ_DELAY_CYCLES);
+    check(irq == 1'b1, $sformatf("irq low before the clear of bit %0d", index));
+
+    written     = 1'b0;
+    sent        = 1'b0;
+    accepted    = -1;
+    start       = 0;
+    half        = 0;
+    done_before = poses_done;
+    fork
+      begin
+        write_reg(ADDR_IRQ_STATUS, 32'(1 << index));
+        written = 1'b1;
+      end
+      begin
+        real begun;
+        wait (apb.busy);
+        begun = $realtime;
+        start = cycle;
+        @(posedge clk);
+        half = int'($realtime - begun < period_ns / 2.0);
+        do begin
+          @(negedge clk);
+        end while (cycle < start + longint'(lead[half] - aim - 1));
+        hold_beat = -1;
+        released  = cycle;
+        wait (poses_done == done_before + 1);
+        sent = 1'b1;
+      end
+      begin
+        int tail;
+        tail = IRQ_DELAY_CYCLES;
+        while (tail > 0) begin
+          @(posedge clk);
+          readings[cycle] = irq;
+          if (pose_valid && pose_ready && pose_last) begin
+            accepted = cycle;
+          end
+          if (written && sent) begin
+            tail--;
+          end
+        end
+      end
+    join
+    check(accepted == released + 1,
+          $sformatf("fourth beat taken in cycle %0d, let go in cycle %0d", accepted, released));
+
+    // first cycle with irq low after the write started
+    landed = -1;
+    foreach (readings[at]) begin
+      if (at > start && !readings[at] && landed < 0) begin
+        landed = at - 1;
+      end
+    end
+    offset = landed < 0 ? 1 : int'(landed - accepted);
+    if (landed < 0) begin
+      landed = accepted + 1;
+    end
+    lead[half] = int'(landed - start);
+
+    // Before the accept a clear leaves irq low up to the event cycle, in the
+    // event cycle it loses, after it the bit stays clear.
+    foreach (readings[at]) begin
+      if (at > start) begin
+        if (offset == 1) begin
+          expected = 1'b1;
+        end else if (offset <= 0) begin
+          expected = !(at > landed && at <= accepted + 1);
+        end else begin
+          expected = at <= landed;
+        end
+        check(readings[at] == expected,
+              $sformatf("clear of bit %0d in cycle %0d, fourth beat taken in cycle %0d: irq %0d in cycle %0d",
+                        index, landed, accepted, readings[at], at));
+      end
+    end
+
+    read_reg(ADDR_IRQ_STATUS, status);
+    shadow_irq[index] = offset <= 1;
+    check(status == {29'b0, shadow_irq},
+          $sformatf("clear of bit %0d landing %0d cycles after the accept: IRQ_STATUS reads %h",
+                    index, offset, status));
+    check(irq == shadow_irq[index], $sformatf("irq %0d after the clear of bit %0d", irq, index));
+    wait_idle();
+  endtask
+
+  // Clears of IRQ_STATUS[index] aimed at the accept cycle and at the event
+  // cycle of poses of `slot`, until each has landed where it was aimed
+  task automatic clear_series(input int index, input int slot, inout int lead [2]);
+    int offset;
+    bit in_accept;
+    bit in_event;
+    in_accept = 1'b0;
+    in_event  = 1'b0;
+    set_enable(32'(1 << index));
+    for (int attempt = 0; attempt < 8 && !(in_accept && in_event); attempt++) begin
+      if (!shadow_irq[index]) begin
+        send(slot);
+        check_idle();
+      end
+      clear_against_accept(index, slot, in_accept ? 1 : 0, lead, offset);
+      $display("INFO clear of bit %0d aimed at %0d landed %0d cycles after the accept, leads %0d and %0d",
+               index, in_accept ? 1 : 0, offset, lead[0], lead[1]);
+      in_accept |= offset == 0;
+      in_event  |= offset == 1;
+    end
+    check(in_accept, $sformatf("no clear of IRQ_STATUS[%0d] landed in the accept cycle", index));
+    check(in_event, $sformatf("no clear of IRQ_STATUS[%0d] landed in the event cycle", index));
+  endtask
+
+  // An APB reset alone, with a register read under way and a stopped pose
+  // sent inside it, leaves both registers as they were but for the set
+  task automatic apb_reset_with_pose(input int slot);
+    logic [31:0] data;
+    logic        err;
+    bit          done;
+    int          done_before;
+    int          low;
+    hold_beat = 3;
+    send(slot);
+    while (!(pose_valid && sink_beat == 3)) begin
+      @(posedge clk);
+    end
+    check(irq == 1'b1, "irq low before the APB reset");
+    done_before = poses_done;
+    low         = 0;
+    fork
+      apb_access(1'b0, ADDR_IRQ_STATUS, '0, 4'h0, data, err, done);
+      begin
+        repeat (2) @(posedge pclk);
+        random_delay(PCLK_NS);
+        apb_reset();
+      end
+      begin
+        wait (presetn == 1'b0);
+        @(negedge clk);
+        hold_beat = -1;
+        wait (poses_done == done_before + 1);
+        check(presetn == 1'b0, "stopped pose not sent inside the APB reset");
+        wait (presetn == 1'b1);
+        wait_cycles(IRQ_DELAY_CYCLES);
+      end
+      begin
+        wait (presetn == 1'b0);
+        while (!presetn) begin
+          @(posedge clk);
+          low += int'(!irq);
+        end
+      end
+    join
+    check(low == 0, $sformatf("irq low in %0d cycles of the APB reset", low));
+    expect_reg(ADDR_IRQ_ENABLE, shadow_enable & ENABLE_MASK);
+  endtask
+
+  // Every bit of IRQ_STATUS and IRQ_ENABLE set, then the core reset, alone
+  // or with the APB reset, in the middle of a problem and a register read
+  task automatic reset_in_traffic(input int slot, input bit both);
+    logic [31:0] data;
+    logic        err;
+    bit          done;
+    bit          completed;
+    bit          asserted;
+    set_enable(32'h7);
+    check(shadow_irq == 3'b111, $sformatf("IRQ_STATUS 7 expected, the bench holds %0d", shadow_irq));
+    expect_reg(ADDR_IRQ_STATUS, 32'h7);
+    expect_irq(1'b1, "IRQ_STATUS 7 and IRQ_ENABLE 7");
+    asserted        = 1'b0;
+    reset_both_mode = both;
+    fork
+      send_problem(slot, 0, case_beats(slot) / 2, completed);
+      while (!asserted) begin
+        apb_access(1'b0, ADDR_IRQ_STATUS, '0, 4'h0, data, err, done);
+        if (done && !asserted) begin
+          check(err || data == 32'h7, $sformatf("IRQ_STATUS reads %h before the reset", data));
+        end
+      end
+      begin
+        wait (rst_n == 1'b0);
+        asserted = 1'b1;
+        wait_cycles(2);
+        check(irq == 1'b0, "irq high inside the core reset");
+      end
+    join
+    reset_both_mode = 1'b0;
+    access_after_core_reset();
+    expect_reset_values();
+    check(irq == 1'b0, $sformatf("irq high after the %s", both ? "both resets" : "core reset"));
+  endtask
+
+  task automatic test_refine_stopped();
+    longint last_beats [$];
+    longint irq_rise;
+    longint stopped_solve;
+    int     lead [2];
+    load_case(3, "degenerate_two");
+    load_case(1, "formats_last_1");
+    ready_percent = 100;
+    hold_beat     = -1;
+    lead          = '{8, 8};
+    configure(3);
+
+    // version
+    expect_reg(ADDR_VERSION, VERSION_VALUE);
+    if (ransac_pkg::NUM_HYP == 32) begin
+      expect_reg(ADDR_VERSION, 32'h00010220);
+    end
+
+    // A driver of release 2.0 enables every bit and clears with 3, so a
+    // stopped pose holds irq high until bit 2 is cleared.
+    clear_irq_status();
+    set_enable(32'hFFFFFFFF);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h7);
+    check(irq == 1'b0, "irq high before the stopped pose");
+    send(3);
+    solve_time(stopped_solve);
+    watch_poses(1, 4, last_beats, irq_rise);
+    check(irq_rise == last_beats[0] + IRQ_SET_EDGES,
+          $sformatf("irq rose at edge %0d, last beat at %0d", irq_rise, last_beats[0]));
+    check_idle();
+    $display("INFO degenerate_two solved in %0d cycles", stopped_solve);
+    expect_reg(ADDR_IRQ_STATUS, 32'h5);
+    clear_bits(32'h3);
+    expect_reg(ADDR_IRQ_STATUS, 32'h4);
+    irq_held(1000, "IRQ_STATUS 4 and IRQ_ENABLE FFFFFFFF");
+
+    // bit 2 clears with its own bit and strobe 0 alone
+    write_reg(ADDR_IRQ_STATUS, 32'h4, 4'b1110);
+    expect_reg(ADDR_IRQ_STATUS, 32'h4);
+    write_reg(ADDR_IRQ_STATUS, 32'hFFFFFFFB);
+    expect_reg(ADDR_IRQ_STATUS, 32'h4);
+    check(irq == 1'b1, "irq dropped on writes that leave bit 2");
+    clear_bits(32'h4);
+    expect_reg(ADDR_IRQ_STATUS, 32'h0);
+    expect_irq(1'b0, "IRQ_STATUS cleared and IRQ_ENABLE FFFFFFFF");
+
+    // a pose without refine_stopped leaves bit 2 clear
+    send(1);
+    check_idle();
+    expect_reg(ADDR_IRQ_STATUS, 32'h3);
+
+    // irq for each IRQ_ENABLE with each IRQ_STATUS, the APB reset inside
+    enable_sweep(3'b011);
+    clear_bits(32'h2);
+    enable_sweep(3'b001);
+    clear_bits(32'h1);
+    enable_sweep(3'b000);
+    send(1);
+    check_idle();
+    clear_bits(32'h1);
+    enable_sweep(3'b010);
+    apb_reset_with_pose(3);
+    check_idle();
+    enable_sweep(3'b111);
+    clear_bits(32'h1);
+    enable_sweep(3'b110);
+    clear_bits(32'h2);
+    enable_sweep(3'b100);
+    send(1);
+    check_idle();
+    clear_bits(32'h2);
+    enable_sweep(3'b101);
+
+    // stopped and other poses back to back from a stalled output
+    back_to_back(3, 1, 400, IRQ_SET_EDGES, 2);
+    back_to_back(1, 3, stopped_solve + stopped_solve / 4 + 1000, IRQ_SET_EDGES, 2);
+
+    // clears in the accept cycle and in the event cycle, for each bit
+    clear_series(2, 3, lead);
+    clear_series(1, 1, lead);
+    clear_series(0, 1, lead);
+
+    // core reset alone, then both resets
+    if (!shadow_irq[2]) begin
+      send(3);
+    end
+    send(1);
+    check_idle();
+    reset_in_traffic(3, 1'b0);
+    configure(3);
+    send(3);
+    send(1);
+    check_idle();
+    reset_in_traffic(3, 1'b1);
+  endtask
+
   task automatic test_backpressure();
     string  names [6];
     longint slowest;
@@ -1582,6 +1944,7 @@
       "reset_both":   test_reset_both();
       "registers":    test_registers();
       "pose_failed":  test_pose_failed();
+      "refine_stopped": test_refine_stopped();
       "backpressure": test_backpressure();
       "geometry":     run_cases('{"geometry_translation", "geometry_depth", "geometry_corners"}, 0);
       "formats":      run_cases('{"formats_last_1", "formats_last_2", "formats_last_3", "formats_last_4",
