// ------------------------------------------------------------------
// tb_pose_out.sv
// Pose output testbench with backpressure
// ------------------------------------------------------------------

// sent_failed (release 1.2) is checked with sent: high exactly when the
// status word of the pose being sent has no_hypothesis (bit 1) or too_few
// (bit 2), never for its other bits. A stalled output lets the next pose
// load at the earliest edge after the sent, with failure bits that differ
// from those of the pose sent, so a failure taken from the status input or
// from a last_status written at the load would show. sent_stopped
// (release 2.1) is checked the same way against refine_stopped (bit 4).

module tb_pose_out;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load_valid = 1'b0;
  logic        load_ready;
  logic [31:0] qw = '0;
  logic [31:0] qx = '0;
  logic [31:0] qy = '0;
  logic [31:0] qz = '0;
  logic [31:0] tx = '0;
  logic [31:0] ty = '0;
  logic [31:0] tz = '0;
  logic [15:0] inliers = '0;
  logic [15:0] status = '0;
  logic        pose_valid;
  logic [63:0] pose_data;
  logic        pose_last;
  logic        pose_ready = 1'b0;
  logic        sent;
  logic        sent_failed;
  logic        sent_stopped;

  ransac_pose_out dut (.*);

  // status word bits that mark a failed pose
  localparam int NO_HYPOTHESIS = 1;
  localparam int TOO_FEW       = 2;
  localparam int REFINE_STOPPED = 4;

  function automatic bit failed(input logic [15:0] word);
    return word[NO_HYPOTHESIS] || word[TOO_FEW];
  endfunction

  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  initial begin : watchdog
    #5ms;
    fail("watchdog");
    $display("FAIL tb_pose_out");
    $finish;
  end

  // ================================================================
  // Expected beats
  // ================================================================

  logic [63:0] expected [$];
  int          poses_loaded = 0;
  int          poses_sent = 0;
  int          beat_in_pose = 0;
  bit          sent_due = 1'b0;
  bit          failed_due = 1'b0;
  bit          stopped_due = 1'b0;
  int          sent_stopped_count = 0;
  int          sent_not_stopped = 0;
  int          sent_ok = 0;
  int          sent_no_hypothesis = 0;
  int          sent_too_few = 0;
  int          sent_both = 0;
  int          sent_other_bits = 0;
  bit          held = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          ready_percent = 50;

  always @(posedge clk) begin
    if (rst_n) begin
      // sent follows the acceptance of beat 3 by one cycle
      checks++;
      if (sent !== sent_due)
        fail($sformatf("sent %0d, expected %0d", sent, sent_due));
      checks++;
      if (sent_failed !== (sent_due && failed_due))
        fail($sformatf("sent_failed %0d with sent %0d, expected %0d", sent_failed, sent,
                       sent_due && failed_due));
      checks++;
      if (sent_stopped !== (sent_due && stopped_due))
        fail($sformatf("sent_stopped %0d with sent %0d, expected %0d", sent_stopped, sent,
                       sent_due && stopped_due));
      sent_due    = 1'b0;
      failed_due  = 1'b0;
      stopped_due = 1'b0;

      // a beat holds until it is taken
      if (held) begin
        checks++;
        if (!pose_valid || pose_data !== held_data || pose_last !== held_last)
          fail("beat changed before it was accepted");
      end
      held      = pose_valid && !pose_ready;
      held_data = pose_data;
      held_last = pose_last;

      if (pose_valid && pose_ready) begin
        checks++;
        if (expected.size() == 0) begin
          fail("beat without a pose");
        end else begin
          logic [63:0] beat;
          beat = expected.pop_front();
          if (pose_data !== beat)
            fail($sformatf("pose %0d beat %0d: %h, expected %h", poses_sent, beat_in_pose,
                           pose_data, beat));
          // the last beat carries the status word of the pose being sent
          if (beat_in_pose == 3) begin
            failed_due = failed(beat[63:48]);
            stopped_due = beat[48 + REFINE_STOPPED];
            if (stopped_due)
              sent_stopped_count++;
            else
              sent_not_stopped++;
            if (beat[48 + NO_HYPOTHESIS] && beat[48 + TOO_FEW])
              sent_both++;
            else if (beat[48 + NO_HYPOTHESIS])
              sent_no_hypothesis++;
            else if (beat[48 + TOO_FEW])
              sent_too_few++;
            else if (beat[63:48] != 16'd0)
              sent_other_bits++;
            else
              sent_ok++;
          end
        end
        if (pose_last !== (beat_in_pose == 3))
          fail($sformatf("pose_last %0d on beat %0d", pose_last, beat_in_pose));
        if (beat_in_pose == 3) begin
          beat_in_pose = 0;
          poses_sent++;
          sent_due = 1'b1;
        end else begin
          beat_in_pose++;
        end
      end

      if (load_valid && load_ready) begin
        checks++;
        if (expected.size() != 0)
          fail("pose loaded while beats were pending");
        expected.push_back({qx, qw});
        expected.push_back({qz, qy});
        expected.push_back({ty, tx});
        expected.push_back({status, inliers, tz});
        poses_loaded++;
      end
    end
  end

  // ================================================================
  // Failure taken from a last_status written at the load
  // ================================================================

  // The controller writes last_status with the status of the pose that it
  // hands over, on the edge of the load. A failure taken from it, either
  // registered with sent or as sent && last_status at the top, must equal
  // sent_failed in every cycle: the next pose loads at the earliest on the
  // edge that ends the cycle in which sent is high. The stimulus holds the
  // next pose at load_valid, so that it loads at exactly that edge.
  logic [15:0] last_status_model;
  logic        failed_from_last;
  logic        stopped_from_last;
  int          early_loads_differing = 0;
  int          early_loads_stopped_differing = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_status_model <= '0;
      failed_from_last  <= 1'b0;
      stopped_from_last <= 1'b0;
    end else begin
      failed_from_last <= pose_valid && pose_ready && pose_last && failed(last_status_model);
      stopped_from_last <= pose_valid && pose_ready && pose_last && last_status_model[REFINE_STOPPED];
      if (load_valid && load_ready)
        last_status_model <= status;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      assert (sent_failed === failed_from_last)
        else fail($sformatf("sent_failed %0d, from last_status registered with sent %0d",
                            sent_failed, failed_from_last));
      checks++;
      assert (sent_failed === (sent && failed(last_status_model)))
        else fail($sformatf("sent_failed %0d, sent && last_status failed %0d", sent_failed,
                            sent && failed(last_status_model)));
      if (sent && load_valid && load_ready && failed(status) != failed(last_status_model))
        early_loads_differing++;
      checks++;
      assert (sent_stopped === stopped_from_last)
        else fail($sformatf("sent_stopped %0d, from last_status registered with sent %0d",
                            sent_stopped, stopped_from_last));
      checks++;
      assert (sent_stopped === (sent && last_status_model[REFINE_STOPPED]))
        else fail($sformatf("sent_stopped %0d, sent && last_status refine_stopped %0d", sent_stopped,
                            sent && last_status_model[REFINE_STOPPED]));
      if (sent && load_valid && load_ready
          && status[REFINE_STOPPED] != last_status_model[REFINE_STOPPED])
        early_loads_stopped_differing++;
    end
  end

  // ================================================================
  // Stimulus
  // ================================================================

  initial begin : sink
    forever begin
      @(posedge clk);
      #1;
      pose_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  // Status words in turn: failures through each bit, and good poses
  // with every other bit of the word set, so that consecutive poses
  // mostly differ in their failure.
  function automatic logic [15:0] random_status(input int pose);
    logic [15:0] word;
    word = 16'($urandom);
    case (pose % 6)
      0: word[TOO_FEW:NO_HYPOTHESIS] = 2'b00;
      1: word[TOO_FEW:NO_HYPOTHESIS] = 2'b01;
      2: word = 16'd0;
      3: word[TOO_FEW:NO_HYPOTHESIS] = 2'b10;
      4: word = 16'hFFFF & ~(16'(1) << NO_HYPOTHESIS) & ~(16'(1) << TOO_FEW);
      default: word = word;
    endcase
    return word;
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int pose = 0; pose < 400; pose++) begin
      ready_percent = pose < 100 ? 100 : (pose < 200 ? 10 : $urandom_range(5, 95));
      repeat ($urandom_range(0, 3)) begin
        @(posedge clk);
        #1;
      end
      load_valid = 1'b1;
      qw      = $urandom();
      qx      = $urandom();
      qy      = $urandom();
      qz      = $urandom();
      tx      = $urandom();
      ty      = $urandom();
      tz      = $urandom();
      inliers = 16'($urandom);
      status  = random_status(pose);
      begin
        bit ready_seen;
        do begin
          #8;
          ready_seen = load_ready;
          @(posedge clk);
          #1;
        end while (!ready_seen);
      end
      load_valid = 1'b0;
    end

    wait (poses_sent == 400);
    repeat (3) @(posedge clk);
    checks++;
    if (poses_loaded != 400 || expected.size() != 0)
      fail($sformatf("%0d poses loaded, %0d beats left", poses_loaded, expected.size()));

    // a reset withdraws a beat at once
    ready_percent = 0;
    load_valid = 1'b1;
    wait (pose_valid);
    #1;
    rst_n = 1'b0;
    #0.1;
    checks++;
    if (pose_valid)
      fail("pose_valid high during reset");

    checks++;
    if (sent_failed)
      fail("sent_failed high during reset");
    checks++;
    if (sent_stopped)
      fail("sent_stopped high during reset");
    checks++;
    if (sent_stopped_count == 0 || sent_not_stopped == 0)
      fail("refine_stopped was never sent set, or never clear");
    checks++;
    if (early_loads_stopped_differing == 0)
      fail("no next pose loaded at the earliest edge with another refine_stopped");
    checks++;
    if (sent_ok == 0 || sent_no_hypothesis == 0 || sent_too_few == 0 || sent_both == 0
        || sent_other_bits == 0)
      fail("a kind of status word was never sent");
    checks++;
    if (early_loads_differing == 0)
      fail("no next pose loaded at the earliest edge with other failure bits");

    $display("tb_pose_out: %0d poses sent (%0d good, %0d good with other status bits, %0d no_hypothesis, %0d too_few, %0d both; %0d refine_stopped), %0d loaded at the earliest edge after a sent with other failure bits, %0d with another refine_stopped, %0d checks, %0d errors",
             poses_sent, sent_ok, sent_other_bits, sent_no_hypothesis, sent_too_few, sent_both,
             sent_stopped_count, early_loads_differing, early_loads_stopped_differing, checks, errors);
    if (errors == 0)
      $display("PASS tb_pose_out");
    else
      $display("FAIL tb_pose_out");
    $finish;
  end

endmodule
