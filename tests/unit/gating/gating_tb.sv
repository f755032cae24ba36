// ------------------------------------------------------------------
// gating_tb.sv
// Ranking network clock gate at the top level
// ------------------------------------------------------------------

module gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Case file and limits
  // ------------------------------------------------------------------

  localparam int          CASE_WORDS  = 1536;
  localparam int          HEADER_WORD = 0;
  localparam int          POSE_WORD   = 4;
  localparam int          BEAT_WORD   = 264;
  localparam logic [15:0] CASE_MAGIC  = 16'hCA5E;

  localparam real         PERIOD_NS      = 1.111;
  localparam real         PCLK_NS        = 5.0;
  localparam real         INPUT_DELAY_NS = 0.05;
  localparam int          RESET_CYCLES   = 40;
  localparam int          SETTLE_CYCLES  = 2;
  localparam int          IDLE_CYCLES    = 300;
  localparam longint      WATCHDOG_CYCLES = 2000000;
  localparam int          REPORT_LIMIT   = 5;

  // ------------------------------------------------------------------
  // Clocks, resets and the design
  // ------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        pclk       = 1'b0;
  logic        rst_n      = 1'b1;
  logic        presetn    = 1'b1;
  logic        corr_valid = 1'b0;
  logic        corr_last  = 1'b0;
  logic [79:0] corr_data  = '0;
  logic        pose_ready = 1'b0;

  logic        corr_ready;
  logic        pose_valid;
  logic        pose_last;
  logic [63:0] pose_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [11:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // Inputs reach the design 50 ps after the bench drives them, so no
  // register takes a value driven in the time step of its clock edge.
  wire         corr_valid_in;
  wire         corr_last_in;
  wire  [79:0] corr_data_in;
  wire         pose_ready_in;

  assign #(INPUT_DELAY_NS) corr_valid_in = corr_valid;
  assign #(INPUT_DELAY_NS) corr_last_in  = corr_last;
  assign #(INPUT_DELAY_NS) corr_data_in  = corr_data;
  assign #(INPUT_DELAY_NS) pose_ready_in = pose_ready;

  prestatyn_ransac dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .corr_valid  (corr_valid_in),
    .corr_ready  (corr_ready),
    .corr_data   (corr_data_in),
    .corr_last   (corr_last_in),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready_in),
    .pose_data   (pose_data),
    .pose_last   (pose_last),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------
  // Error log
  // ------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int reported [string];

  function automatic void fail(input string check, input string message);
    errors++;
    if (!reported.exists(check)) begin
      reported[check] = 0;
    end
    if (reported[check] < REPORT_LIMIT) begin
      $display("ERROR %s: %s", check, message);
    end
    reported[check]++;
  endfunction

  // ------------------------------------------------------------------
  // Gated clock monitor
  // ------------------------------------------------------------------

  // Each cycle's expectation is taken at the falling edge, when the
  // enable terms are settled, and checked at the next falling edge
  // against the rising edges that the gated clock gave in between.
  typedef enum int {
    EXPECT_NONE,
    EXPECT_RUN,
    EXPECT_STOP
  } expect_t;

  longint  cycle        = 0;
  int      rank_edges   = 0;
  expect_t expectation  = EXPECT_NONE;
  string   check_name   = "";
  string   phase        = "power-up";
  int      reset_cycles = 0;
  int      up_cycles    = 0;
  bit      in_rounds    = 1'b0;
  bit      in_pass      = 1'b0;
  int      run_cycles [string];
  int      stop_cycles [string];

  always @(posedge dut.rank_clk) begin
    rank_edges++;
  end

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    // the last cycle's expectation
    if (expectation == EXPECT_RUN) begin
      checks++;
      run_cycles[check_name] = run_cycles.exists(check_name) ? run_cycles[check_name] + 1 : 1;
      if (rank_edges != 1) begin
        fail(check_name, $sformatf("rank_clk gave %0d edges at the end of cycle %0d (%s), want 1",
                                   rank_edges, cycle, phase));
      end
    end else if (expectation == EXPECT_STOP) begin
      checks++;
      stop_cycles[check_name] = stop_cycles.exists(check_name) ? stop_cycles[check_name] + 1 : 1;
      if (rank_edges != 0) begin
        fail(check_name, $sformatf("rank_clk gave %0d edges at the end of cycle %0d (%s), want 0",
                                   rank_edges, cycle, phase));
      end
    end
    rank_edges = 0;

    // this cycle's expectation
    expectation = EXPECT_NONE;
    if (!dut.core_rst_n) begin
      up_cycles = 0;
      in_rounds = 1'b0;
      in_pass   = 1'b0;
      reset_cycles++;
      // the gate's latch may hold a closed state for the first edges
      if (reset_cycles > SETTLE_CYCLES) begin
        expectation = EXPECT_RUN;
        check_name  = "reset";
      end
    end else begin
      reset_cycles = 0;
      up_cycles++;
      if (dut.rounds_start) begin
        in_rounds = 1'b1;
      end
      if (dut.inlier_start) begin
        in_pass = 1'b1;
      end
      if (in_rounds) begin
        expectation = EXPECT_RUN;
        check_name  = "sort";
        in_rounds   = !dut.rounds_done;
      end else if (in_pass) begin
        expectation = EXPECT_RUN;
        check_name  = "pass";
        in_pass     = !dut.inlier_done;
      end else if (dut.hyp_we) begin
        expectation = EXPECT_RUN;
        check_name  = "wake";
      end else if (up_cycles > SETTLE_CYCLES) begin
        expectation = EXPECT_STOP;
        check_name  = "idle";
      end
    end
  end

  // ------------------------------------------------------------------
  // Problem source and pose sink
  // ------------------------------------------------------------------

  logic [127:0] case_words [CASE_WORDS];
  string        case_name = "small_8";
  int           beats_received = 0;
  bit           pose_done = 1'b0;

  function automatic logic [127:0] word(input int index);
    return case_words[index];
  endfunction

  task automatic send_problem();
    int           beats;
    logic [127:0] beat;
    beats = int'(word(HEADER_WORD)[15:0]);
    @(posedge clk);
    for (int index = 0; index < beats; index++) begin
      beat = word(BEAT_WORD + index);
      corr_valid <= 1'b1;
      corr_data  <= beat[79:0];
      corr_last  <= beat[80];
      do begin
        @(posedge clk);
      end while (!corr_ready);
    end
    corr_valid <= 1'b0;
    corr_last  <= 1'b0;
  endtask

  // The first problem after a reset has number 0, which the case file
  // already holds in beat 3.
  always @(posedge clk) begin
    if (pose_valid && pose_ready_in) begin
      if (pose_data !== word(POSE_WORD + beats_received)[63:0]) begin
        fail("pose", $sformatf("beat %0d is %016h, want %016h", beats_received, pose_data,
                               word(POSE_WORD + beats_received)[63:0]));
      end
      if (pose_last !== (beats_received == 3)) begin
        fail("pose", $sformatf("pose_last is %b on beat %0d", pose_last, beats_received));
      end
      beats_received++;
      if (pose_last) begin
        pose_done = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic reset_block(input string name);
    phase = name;
    #(PERIOD_NS * 0.3);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $readmemh({"tests/cases/", case_name, ".hex"}, case_words);
    if (word(HEADER_WORD)[127:112] != CASE_MAGIC
        || int'(word(HEADER_WORD)[111:104]) != ransac_pkg::NUM_HYP) begin
      $display("ERROR case: %s is not a case for NUM_HYP %0d", case_name, ransac_pkg::NUM_HYP);
      $display("GATING FAIL");
      $finish;
    end

    // reset from power-up, then a quiet block
    reset_block("first reset");
    phase = "idle after reset";
    repeat (IDLE_CYCLES) @(posedge clk);

    // one problem, with the sink always ready
    phase        = "problem";
    pose_ready   = 1'b1;
    send_problem();
    while (!pose_done && cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    if (!pose_done) begin
      fail("watchdog", $sformatf("no pose after %0d cycles", cycle));
    end

    // quiet again, then a reset that must open the closed gate
    phase = "idle after the pose";
    repeat (IDLE_CYCLES) @(posedge clk);
    reset_block("reset from idle");
    phase = "idle after the second reset";
    repeat (IDLE_CYCLES) @(posedge clk);

    // every kind of cycle must have been seen
    foreach (run_cycles[name]) begin
      $display("checked %-6s %0d cycles with the gate running", name, run_cycles[name]);
    end
    foreach (stop_cycles[name]) begin
      $display("checked %-6s %0d cycles with the gate stopped", name, stop_cycles[name]);
    end
    if (!run_cycles.exists("reset") || !run_cycles.exists("sort") || !run_cycles.exists("pass")
        || !run_cycles.exists("wake") || !stop_cycles.exists("idle")) begin
      fail("coverage", "a kind of cycle was never checked");
    end
    $display("%0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL");
    end
    $finish;
  end

endmodule
