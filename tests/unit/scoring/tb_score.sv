// ------------------------------------------------------------------
// tb_score.sv
// Scoring pipeline against the fixed-point model
// ------------------------------------------------------------------

module tb_score;
  import ransac_pkg::*;

  parameter int    HYP_LATENCY  = 4;
  parameter int    CORR_LATENCY = 4;
  parameter string VECTORS      = "build/scoring/vectors";

  localparam int MAX_COMMANDS = 1024;
  localparam int MAX_RESULTS  = 65536;

  // record capture, five arithmetic stages and the result register
  localparam int PIPE_DEPTH   = 6;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  // ------------------------------------------------------------------
  // Design and memories
  // ------------------------------------------------------------------
  logic                   score_buf;
  logic [COUNT_BITS-1:0]  score_count;
  logic [15:0]            score_thresh;
  logic [17:0]            score_zmin;
  logic                   round_cmd_valid;
  logic                   round_cmd_ready;
  logic [HYP_BITS-1:0]    round_cmd_hyp;
  logic [INDEX_BITS-1:0]  round_cmd_first;
  logic                   inlier_cmd_valid;
  logic                   inlier_cmd_ready;
  logic [HYP_BITS-1:0]    inlier_cmd_hyp;
  logic                   hyp_re;
  logic [HYP_BITS-1:0]    hyp_raddr;
  logic                   hyp_rvalid;
  logic [255:0]           hyp_rdata;
  logic                   a_req;
  logic                   a_buf;
  logic [INDEX_BITS-1:0]  a_index;
  logic                   a_rvalid;
  logic [95:0]            a_record;
  logic                   res_valid;
  logic                   res_inlier;
  logic                   res_last;
  logic [INDEX_BITS-1:0]  res_index;
  logic [15:0]            res_id;
  logic                   active;

  ransac_score dut (.*);

  scoring_hyp_memory #(.LATENCY(HYP_LATENCY), .HYP_BITS(HYP_BITS)) u_hyp (
    .clk    (clk),
    .rst_n  (rst_n),
    .re     (hyp_re),
    .raddr  (hyp_raddr),
    .rvalid (hyp_rvalid),
    .rdata  (hyp_rdata)
  );

  scoring_corr_memory #(.LATENCY(CORR_LATENCY)) u_corr (
    .clk      (clk),
    .rst_n    (rst_n),
    .a_req    (a_req),
    .a_buf    (a_buf),
    .a_index  (a_index),
    .a_rvalid (a_rvalid),
    .a_record (a_record)
  );

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [95:0] commands [MAX_COMMANDS];
  logic [31:0] expected [MAX_RESULTS];
  logic [31:0] sizes [2];
  int          command_count;
  int          result_count;
  int          errors;

  initial begin
    $readmemh({VECTORS, "/score_hyp.hex"}, u_hyp.mem);
    $readmemh({VECTORS, "/score_corr.hex"}, u_corr.mem);
    $readmemh({VECTORS, "/score_cmd.hex"}, commands);
    $readmemh({VECTORS, "/score_expect.hex"}, expected);
    $readmemh({VECTORS, "/score_size.hex"}, sizes);
    command_count = int'(sizes[0]);
    result_count  = int'(sizes[1]);
    assert (command_count > 0 && command_count <= MAX_COMMANDS) else $fatal(1, "bad command count");
    assert (result_count > 0 && result_count <= MAX_RESULTS) else $fatal(1, "bad result count");
  end

  // ------------------------------------------------------------------
  // Result check and request-to-result latency
  // ------------------------------------------------------------------
  longint cycle;
  longint request_cycle [$];
  int     checked;
  int     inliers;
  int     latency;
  int     requests;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle   = 0;
    checked = 0;
    inliers = 0;
    errors  = 0;
    latency = -1;
    requests = 0;
  end

  always @(posedge clk) begin
    if (rst_n && a_req) begin
      request_cycle.push_back(cycle);
      requests++;
    end
    if (rst_n && res_valid) begin
      automatic logic [31:0] want = expected[checked];
      automatic longint      took = cycle - request_cycle.pop_front();
      if (latency < 0) begin
        latency = int'(took);
      end
      assert (took == longint'(CORR_LATENCY + PIPE_DEPTH)) else begin
        $error("result %0d: latency %0d, want %0d", checked, took, CORR_LATENCY + PIPE_DEPTH);
        errors++;
      end
      assert (checked < result_count) else $fatal(1, "more results than expected");
      assert ({res_last, res_inlier, res_index, res_id} == want[27:0]) else begin
        $error("result %0d: got last %0d inlier %0d index %0d id %04x, want last %0d inlier %0d index %0d id %04x",
               checked, res_last, res_inlier, res_index, res_id,
               want[27], want[26], want[25:16], want[15:0]);
        errors++;
      end
      inliers += int'(res_inlier);
      checked++;
    end
  end

  // ------------------------------------------------------------------
  // Command driver
  // ------------------------------------------------------------------
  int     group_requests;
  int     group_span;
  longint group_first;
  longint group_last;
  int     gaps;

  always @(posedge clk) begin
    if (rst_n && a_req) begin
      if (group_first < 0) begin
        group_first = cycle;
      end
      group_last = cycle;
      group_requests++;
    end
  end

  // every group runs back to back, so a request gap is a lost cycle
  task automatic close_group();
    if (group_first >= 0) begin
      group_span = int'(group_last - group_first) + 1;
      if (group_span != group_requests) begin
        $error("request group: %0d requests over %0d cycles", group_requests, group_span);
        errors++;
        gaps += group_span - group_requests;
      end
    end
    group_first    = -1;
    group_requests = 0;
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      quiet = active ? 0 : quiet + 1;
    end
    close_group();
  endtask

  initial begin
    rst_n            = 1'b0;
    round_cmd_valid  = 1'b0;
    inlier_cmd_valid = 1'b0;
    round_cmd_hyp    = '0;
    round_cmd_first  = '0;
    inlier_cmd_hyp   = '0;
    score_buf        = 1'b0;
    score_count      = 11'd1024;
    score_thresh     = '0;
    score_zmin       = '0;
    group_first      = -1;
    group_requests   = 0;
    gaps             = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    for (int c = 0; c < command_count; c++) begin
      automatic logic [95:0] word = commands[c];
      if (word[89]) begin
        drain();
        score_count  = word[58:48];
        score_buf    = word[40];
        score_thresh = word[39:24];
        score_zmin   = word[17:0];
      end
      @(negedge clk);
      if (word[88]) begin
        inlier_cmd_valid = 1'b1;
        inlier_cmd_hyp   = word[80 +: HYP_BITS];
        while (!inlier_cmd_ready) @(negedge clk);
        @(negedge clk);
        inlier_cmd_valid = 1'b0;
      end else begin
        round_cmd_valid = 1'b1;
        round_cmd_hyp   = word[80 +: HYP_BITS];
        round_cmd_first = word[73:64];
        while (!round_cmd_ready) @(negedge clk);
        @(negedge clk);
        round_cmd_valid = 1'b0;
      end
    end
    drain();

    assert (checked == result_count) else begin
      $error("%0d results, want %0d", checked, result_count);
      errors++;
    end
    assert (requests == result_count) else begin
      $error("%0d requests, want %0d", requests, result_count);
      errors++;
    end
    $display("FIGURE score_request_to_result_cycles %0d", latency);
    $display("FIGURE score_request_gaps %0d", gaps);
    $display("score: %0d commands, %0d results, %0d inliers, hypothesis latency %0d, record latency %0d",
             command_count, checked, inliers, HYP_LATENCY, CORR_LATENCY);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "watchdog");
  end

endmodule
