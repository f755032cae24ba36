// ------------------------------------------------------------------
// tb_scoring.sv
// Rounds and inlier pass against the models
// ------------------------------------------------------------------

module tb_scoring;
  import ransac_pkg::*;

  parameter string VECTORS = "build/scoring/vectors";
  parameter bit    GATED   = 1'b1;

  localparam int MAX_PROBLEMS = 16;
  localparam logic [31:0] UNWRITTEN = 32'hDEAD_BEEF;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  // ------------------------------------------------------------------
  // Scoring subsystem
  // ------------------------------------------------------------------
  logic                   score_buf;
  logic [COUNT_BITS-1:0]  score_count;
  logic [15:0]            score_thresh;
  logic [17:0]            score_zmin;
  logic                   rounds_start;
  logic                   rounds_done;
  logic [HYP_BITS-1:0]    winner;
  logic                   winner_valid;
  logic                   inlier_start;
  logic                   inlier_list;
  logic                   inlier_done;
  logic [COUNT_BITS-1:0]  inlier_total;
  logic [8:0]             inlier_listed;
  logic                   hyp_we;
  logic [HYP_BITS-1:0]    hyp_waddr;
  logic [255:0]           hyp_wdata;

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
  logic                   list_we;
  logic                   list_sel;
  logic [7:0]             list_waddr;
  logic [31:0]            list_wdata;
  logic                   score_active;
  logic                   rank_active;
  logic                   inlier_active;

  // ------------------------------------------------------------------
  // Gated clocks from each unit's active output, open during reset
  // ------------------------------------------------------------------
  logic score_enable;
  logic rank_enable;
  logic inlier_enable;
  logic score_clk;
  logic rank_clk;
  logic inlier_clk;

  always_latch begin
    if (!clk) begin
      score_enable  = score_active || !rst_n || !GATED;
      rank_enable   = rank_active || !rst_n || !GATED;
      inlier_enable = inlier_active || !rst_n || !GATED;
    end
  end

  assign score_clk  = clk && score_enable;
  assign rank_clk   = clk && rank_enable;
  assign inlier_clk = clk && inlier_enable;

  ransac_score u_score (
    .clk              (score_clk),
    .rst_n            (rst_n),
    .score_buf        (score_buf),
    .score_count      (score_count),
    .score_thresh     (score_thresh),
    .score_zmin       (score_zmin),
    .round_cmd_valid  (round_cmd_valid),
    .round_cmd_ready  (round_cmd_ready),
    .round_cmd_hyp    (round_cmd_hyp),
    .round_cmd_first  (round_cmd_first),
    .inlier_cmd_valid (inlier_cmd_valid),
    .inlier_cmd_ready (inlier_cmd_ready),
    .inlier_cmd_hyp   (inlier_cmd_hyp),
    .hyp_re           (hyp_re),
    .hyp_raddr        (hyp_raddr),
    .hyp_rvalid       (hyp_rvalid),
    .hyp_rdata        (hyp_rdata),
    .a_req            (a_req),
    .a_buf            (a_buf),
    .a_index          (a_index),
    .a_rvalid         (a_rvalid),
    .a_record         (a_record),
    .res_valid        (res_valid),
    .res_inlier       (res_inlier),
    .res_last         (res_last),
    .res_index        (res_index),
    .res_id           (res_id),
    .active           (score_active)
  );

  ransac_rank u_rank (
    .clk             (rank_clk),
    .rst_n           (rst_n),
    .rounds_start    (rounds_start),
    .score_count     (score_count),
    .rounds_done     (rounds_done),
    .winner          (winner),
    .winner_valid    (winner_valid),
    .hyp_we          (hyp_we),
    .hyp_waddr       (hyp_waddr),
    .hyp_wvalid      (hyp_wdata[HYP_VALID_BIT]),
    .round_cmd_valid (round_cmd_valid),
    .round_cmd_ready (round_cmd_ready),
    .round_cmd_hyp   (round_cmd_hyp),
    .round_cmd_first (round_cmd_first),
    .res_valid       (res_valid),
    .res_inlier      (res_inlier),
    .res_last        (res_last),
    .active          (rank_active)
  );

  ransac_inlier u_inlier (
    .clk              (inlier_clk),
    .rst_n            (rst_n),
    .inlier_start     (inlier_start),
    .inlier_list      (inlier_list),
    .winner           (winner),
    .inlier_done      (inlier_done),
    .inlier_total     (inlier_total),
    .inlier_listed    (inlier_listed),
    .inlier_cmd_valid (inlier_cmd_valid),
    .inlier_cmd_ready (inlier_cmd_ready),
    .inlier_cmd_hyp   (inlier_cmd_hyp),
    .res_valid        (res_valid),
    .res_inlier       (res_inlier),
    .res_last         (res_last),
    .res_index        (res_index),
    .res_id           (res_id),
    .list_we          (list_we),
    .list_sel         (list_sel),
    .list_waddr       (list_waddr),
    .list_wdata       (list_wdata),
    .active           (inlier_active)
  );

  // ------------------------------------------------------------------
  // Store models
  // ------------------------------------------------------------------
  scoring_hyp_memory #(.LATENCY(4), .HYP_BITS(HYP_BITS)) u_hyp (
    .clk    (clk),
    .rst_n  (rst_n),
    .re     (hyp_re),
    .raddr  (hyp_raddr),
    .rvalid (hyp_rvalid),
    .rdata  (hyp_rdata)
  );

  scoring_corr_memory #(.LATENCY(4)) u_corr (
    .clk      (clk),
    .rst_n    (rst_n),
    .a_req    (a_req),
    .a_buf    (a_buf),
    .a_index  (a_index),
    .a_rvalid (a_rvalid),
    .a_record (a_record)
  );

  logic [31:0] list_mem [2][256];

  always @(posedge clk) begin
    if (list_we) begin
      list_mem[list_sel][list_waddr] <= list_wdata;
    end
    if (hyp_we) begin
      u_hyp.mem[hyp_waddr] <= hyp_wdata;
    end
  end

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [255:0] hyp_words [MAX_PROBLEMS * NUM_HYP];
  logic [95:0]  corr_words [MAX_PROBLEMS * 1024];
  logic [63:0]  settings [MAX_PROBLEMS];
  logic [47:0]  results [MAX_PROBLEMS];
  logic [31:0]  lists [MAX_PROBLEMS * 256];
  logic [31:0]  sizes [1];
  int           problems;
  int           errors;

  initial begin
    $readmemh({VECTORS, "/system_hyp.hex"}, hyp_words);
    $readmemh({VECTORS, "/system_corr.hex"}, corr_words);
    $readmemh({VECTORS, "/system_setting.hex"}, settings);
    $readmemh({VECTORS, "/system_result.hex"}, results);
    $readmemh({VECTORS, "/system_list.hex"}, lists);
    $readmemh({VECTORS, "/system_size.hex"}, sizes);
    problems = int'(sizes[0]);
    assert (problems > 0 && problems <= MAX_PROBLEMS) else $fatal(1, "bad problem count");
  end

  // ------------------------------------------------------------------
  // Problem sequence as the sequencer runs it
  // ------------------------------------------------------------------
  int rounds_cycles;
  int inlier_cycles;
  int score_edges;

  initial score_edges = 0;

  always @(posedge score_clk) begin
    score_edges++;
  end

  initial begin
    errors        = 0;
    rst_n         = 1'b0;
    rounds_start  = 1'b0;
    inlier_start  = 1'b0;
    inlier_list   = 1'b0;
    hyp_we        = 1'b0;
    hyp_waddr     = '0;
    hyp_wdata     = '0;
    score_buf     = 1'b0;
    score_count   = '0;
    score_thresh  = '0;
    score_zmin    = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    for (int q = 0; q < problems; q++) begin
      automatic logic [63:0] setting = settings[q];
      automatic logic [47:0] result  = results[q];
      automatic int          count   = int'(setting[54:44]);
      automatic logic        sel     = q[0];

      // records into the problem's buffer, lists cleared
      for (int i = 0; i < 1024; i++) begin
        u_corr.mem[{setting[60], 10'(i)}] = corr_words[q * 1024 + i];
      end
      for (int k = 0; k < 256; k++) begin
        list_mem[sel][k] = UNWRITTEN;
      end

      // solver writes the batch
      for (int h = 0; h < NUM_HYP; h++) begin
        @(negedge clk);
        hyp_we    = 1'b1;
        hyp_waddr = HYP_BITS'(h);
        hyp_wdata = hyp_words[q * NUM_HYP + h];
      end
      @(negedge clk);
      hyp_we       = 1'b0;
      score_buf    = setting[60];
      score_count  = COUNT_BITS'(count);
      score_thresh = setting[39:24];
      score_zmin   = setting[17:0];

      // rounds
      @(negedge clk);
      rounds_start = 1'b1;
      rounds_cycles = 0;
      @(negedge clk);
      rounds_start = 1'b0;
      while (!rounds_done) begin
        @(negedge clk);
        rounds_cycles++;
      end
      assert (winner == result[32 +: HYP_BITS] && winner_valid == result[40]) else begin
        $error("problem %0d: winner %0d valid %0d, want %0d valid %0d",
               q, winner, winner_valid, result[32 +: HYP_BITS], result[40]);
        errors++;
      end

      // inlier pass, only for a valid winner
      inlier_cycles = 0;
      if (winner_valid) begin
        @(negedge clk);
        inlier_start = 1'b1;
        inlier_list  = sel;
        @(negedge clk);
        inlier_start = 1'b0;
        while (!inlier_done) begin
          @(negedge clk);
          inlier_cycles++;
        end
        assert (inlier_total == result[26:16] && inlier_listed == result[8:0]) else begin
          $error("problem %0d: total %0d listed %0d, want %0d and %0d",
                 q, inlier_total, inlier_listed, result[26:16], result[8:0]);
          errors++;
        end
        @(negedge clk);
        for (int k = 0; k < 256; k++) begin
          automatic logic [31:0] want = (k < int'(result[8:0])) ? lists[q * 256 + k] : UNWRITTEN;
          assert (list_mem[sel][k] == want) else begin
            $error("problem %0d list %0d entry %0d: %08x, want %08x", q, sel, k, list_mem[sel][k], want);
            errors++;
          end
        end
      end

      repeat (4) @(negedge clk);
      assert (!score_active && !rank_active && !inlier_active) else begin
        $error("problem %0d: still active", q);
        errors++;
      end
      $display("problem %0d: N %0d, winner %0d%s, total %0d, listed %0d, rounds %0d cycles, inlier pass %0d cycles",
               q, count, winner, winner_valid ? "" : " (invalid)", inlier_total, inlier_listed,
               rounds_cycles, inlier_cycles);
      if (q == 0) begin
        $display("FIGURE gated_edges_score %0d", score_edges);
        $display("FIGURE rounds_cycles %0d", rounds_cycles);
        $display("FIGURE inlier_pass_cycles %0d", inlier_cycles);
      end
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "watchdog");
  end

endmodule
