// ------------------------------------------------------------------
// tb_rank.sv
// Ranking network and rounds against the model
// ------------------------------------------------------------------

module tb_rank;
  import ransac_pkg::*;

  parameter string VECTORS = "build/scoring/vectors";
  parameter int    SEED    = 1;

  localparam int MAX_PROBLEMS = 16;
  localparam int KEY_BITS     = HYP_BITS + 10;
  localparam int STREAMS      = 2 * NUM_HYP - 2;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------
  logic                   rounds_start;
  logic [COUNT_BITS-1:0]  score_count;
  logic                   rounds_done;
  logic [HYP_BITS-1:0]    winner;
  logic                   winner_valid;
  logic                   hyp_we;
  logic [HYP_BITS-1:0]    hyp_waddr;
  logic                   hyp_wvalid;
  logic                   round_cmd_valid;
  logic                   round_cmd_ready;
  logic [HYP_BITS-1:0]    round_cmd_hyp;
  logic [INDEX_BITS-1:0]  round_cmd_first;
  logic                   res_valid;
  logic                   res_inlier;
  logic                   res_last;
  logic                   active;

  ransac_rank dut (.*);

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [1023:0]         table_bits [MAX_PROBLEMS * NUM_HYP];
  logic [NUM_HYP-1:0]    valid_bits [MAX_PROBLEMS];
  logic [15:0]           counts [MAX_PROBLEMS];
  logic [KEY_BITS-1:0]   keys [MAX_PROBLEMS * HYP_BITS * NUM_HYP];
  logic [19:0]           streams [MAX_PROBLEMS * STREAMS];
  logic [15:0]           winners [MAX_PROBLEMS];
  logic [31:0]           sizes [1];
  int                    problems;
  int                    errors;

  initial begin
    $readmemh({VECTORS, "/rank_table.hex"}, table_bits);
    $readmemh({VECTORS, "/rank_valid.hex"}, valid_bits);
    $readmemh({VECTORS, "/rank_count.hex"}, counts);
    $readmemh({VECTORS, "/rank_keys.hex"}, keys);
    $readmemh({VECTORS, "/rank_stream.hex"}, streams);
    $readmemh({VECTORS, "/rank_winner.hex"}, winners);
    $readmemh({VECTORS, "/rank_size.hex"}, sizes);
    problems = int'(sizes[0]);
    assert (problems > 0 && problems <= MAX_PROBLEMS) else $fatal(1, "bad problem count");
  end

  // ------------------------------------------------------------------
  // Pipeline stand-in: accepts streams, returns 32 results each
  // ------------------------------------------------------------------
  int     problem;
  int     stream_count;
  int     queue_hyp [$];
  int     queue_first [$];
  longint queue_cycle [$];
  longint cycle;
  int     result_j;
  int     random_state;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 16) & 32'h7FFF;
  endfunction

  initial begin
    cycle        = 0;
    result_j     = 0;
    stream_count = 0;
    errors       = 0;
    random_state = SEED;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs change on the falling edge
  always @(negedge clk) begin
    round_cmd_ready = (queue_hyp.size() < 2) && (next_random() % 4 != 0);
    res_valid  = 1'b0;
    res_inlier = 1'b0;
    res_last   = 1'b0;
    if (queue_hyp.size() > 0 && cycle - queue_cycle[0] >= 8 && next_random() % 5 != 0) begin
      automatic int hyp   = queue_hyp[0];
      automatic int index = (queue_first[0] + result_j) % int'(score_count);
      res_valid  = 1'b1;
      res_inlier = table_bits[problem * NUM_HYP + hyp][index];
      res_last   = (result_j == ROUND_LENGTH - 1);
    end
  end

  always @(posedge clk) begin
    if (rst_n && round_cmd_valid && round_cmd_ready) begin
      automatic logic [19:0] want = streams[problem * STREAMS + stream_count];
      assert (stream_count < STREAMS) else $fatal(1, "too many streams");
      assert (round_cmd_hyp == want[HYP_BITS-1:0] && round_cmd_first == want[17:8]) else begin
        $error("problem %0d stream %0d: hyp %0d first %0d, want hyp %0d first %0d",
               problem, stream_count, round_cmd_hyp, round_cmd_first, want[HYP_BITS-1:0], want[17:8]);
        errors++;
      end
      queue_hyp.push_back(int'(round_cmd_hyp));
      queue_first.push_back(int'(round_cmd_first));
      queue_cycle.push_back(cycle);
      stream_count++;
    end
    if (rst_n && res_valid) begin
      if (res_last) begin
        void'(queue_hyp.pop_front());
        void'(queue_first.pop_front());
        void'(queue_cycle.pop_front());
        result_j = 0;
      end else begin
        result_j++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Key array after every round
  // ------------------------------------------------------------------
  int  round_seen;
  logic cut_seen;

  initial begin
    cut_seen   = 1'b0;
    round_seen = 0;
  end

  always @(posedge clk) begin
    if (cut_seen) begin
      for (int p = 0; p < NUM_HYP; p++) begin
        automatic logic [KEY_BITS-1:0] want = keys[(problem * HYP_BITS + round_seen) * NUM_HYP + p];
        assert (dut.key[p] == want) else begin
          $error("problem %0d round %0d position %0d: key %05x, want %05x",
                 problem, round_seen, p, dut.key[p], want);
          errors++;
        end
      end
      round_seen++;
    end
    cut_seen <= rst_n && (dut.state == 2'd3);
  end

  // ------------------------------------------------------------------
  // Problems
  // ------------------------------------------------------------------
  initial begin
    rst_n        = 1'b0;
    rounds_start = 1'b0;
    hyp_we       = 1'b0;
    hyp_waddr    = '0;
    hyp_wvalid   = 1'b0;
    score_count  = 11'd1024;
    problem      = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    for (int q = 0; q < problems; q++) begin
      @(negedge clk);
      problem      = q;
      stream_count = 0;
      round_seen   = 0;
      score_count  = counts[q][COUNT_BITS-1:0];

      // solver writes, each slot first with the wrong valid bit
      for (int pass = 0; pass < 2; pass++) begin
        for (int h = 0; h < NUM_HYP; h++) begin
          hyp_we     = 1'b1;
          hyp_waddr  = HYP_BITS'(h);
          hyp_wvalid = valid_bits[q][h] ^ (pass == 0);
          @(negedge clk);
        end
      end
      hyp_we = 1'b0;
      @(negedge clk);

      rounds_start = 1'b1;
      @(negedge clk);
      rounds_start = 1'b0;
      while (!rounds_done) @(negedge clk);

      assert (winner == winners[q][HYP_BITS-1:0] && winner_valid == winners[q][8]) else begin
        $error("problem %0d: winner %0d valid %0d, want %0d valid %0d",
               q, winner, winner_valid, winners[q][HYP_BITS-1:0], winners[q][8]);
        errors++;
      end
      $display("problem %0d: N %0d, winner %0d%s", q, score_count, winner, winner_valid ? "" : " (invalid)");
      repeat (3) @(negedge clk);
      assert (stream_count == STREAMS && round_seen == HYP_BITS) else begin
        $error("problem %0d: %0d streams and %0d rounds", q, stream_count, round_seen);
        errors++;
      end
      assert (!active) else begin
        $error("problem %0d: still active after the rounds", q);
        errors++;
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
