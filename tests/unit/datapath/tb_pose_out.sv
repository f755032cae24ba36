// ------------------------------------------------------------------
// tb_pose_out.sv
// Pose output testbench with backpressure
// ------------------------------------------------------------------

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

  ransac_pose_out dut (.*);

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
      sent_due = 1'b0;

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
  // Stimulus
  // ================================================================

  initial begin : sink
    forever begin
      @(posedge clk);
      #1;
      pose_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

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
      status  = 16'($urandom);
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

    $display("tb_pose_out: %0d poses sent, %0d checks, %0d errors", poses_sent, checks, errors);
    if (errors == 0)
      $display("PASS tb_pose_out");
    else
      $display("FAIL tb_pose_out");
    $finish;
  end

endmodule
