// ------------------------------------------------------------------
// ransac_rank.sv
// Score keys, folded bitonic network and round control
// ------------------------------------------------------------------

module ransac_rank
  import ransac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // problem sequencer
  input  logic                   rounds_start,
  input  logic [COUNT_BITS-1:0]  score_count,
  output logic                   rounds_done,
  output logic [HYP_BITS-1:0]    winner,
  output logic                   winner_valid,

  // solver hypothesis writes, for the valid bits
  input  logic                   hyp_we,
  input  logic [HYP_BITS-1:0]    hyp_waddr,
  input  logic                   hyp_wvalid,

  // round streams to the scoring pipeline
  output logic                   round_cmd_valid,
  input  logic                   round_cmd_ready,
  output logic [HYP_BITS-1:0]    round_cmd_hyp,
  output logic [INDEX_BITS-1:0]  round_cmd_first,

  // pipeline results
  input  logic                   res_valid,
  input  logic                   res_inlier,
  input  logic                   res_last,

  output logic                   active
);

  localparam int HALF        = NUM_HYP / 2;
  localparam int ROUND_BITS  = $clog2(HYP_BITS + 1);
  localparam int STEP_BITS   = $clog2(HYP_BITS + 1);
  localparam int KEY_BITS    = HYP_BITS + 10;

  typedef enum logic [1:0] {
    R_IDLE,
    R_SCORE,
    R_SORT,
    R_CUT
  } state_t;

  state_t                  state;

  // ------------------------------------------------------------------
  // Keys: {alive, valid, count, ~h}
  // ------------------------------------------------------------------
  logic [KEY_BITS-1:0]     key [NUM_HYP];
  logic [KEY_BITS-1:0]     shuffled [NUM_HYP];
  logic [KEY_BITS-1:0]     sorted [NUM_HYP];
  logic [NUM_HYP-1:0]      hyp_valid;

  // ------------------------------------------------------------------
  // Pass control
  // ------------------------------------------------------------------
  logic [STEP_BITS-1:0]    group;
  logic [STEP_BITS-1:0]    step;
  logic [STEP_BITS-1:0]    next_group;
  logic [STEP_BITS-1:0]    next_step;
  logic                    pass_compare;
  logic                    pass_descending;
  logic [HYP_BITS-2:0]     pass_select;
  logic                    last_pass;

  assign last_pass  = (group == STEP_BITS'(HYP_BITS)) && (step == STEP_BITS'(HYP_BITS));
  assign next_step  = (step == STEP_BITS'(HYP_BITS)) ? STEP_BITS'(1) : step + 1'b1;
  assign next_group = (step == STEP_BITS'(HYP_BITS)) ? group + 1'b1 : group;

  // Compare passes of group g are its last g steps. The direction bit of
  // element m is bit g+t-k-1 of m, or none in the last group.
  function automatic logic [HYP_BITS:0] pass_control(input logic [STEP_BITS-1:0] g,
                                                        input logic [STEP_BITS-1:0] t);
    logic [HYP_BITS-2:0] select;
    logic                compare;
    logic                descending;
    select     = '0;
    compare    = (32'(g) + 32'(t) > 32'(HYP_BITS));
    descending = (g == STEP_BITS'(HYP_BITS));
    for (int b = 0; b < HYP_BITS - 1; b++) begin
      if (32'(g) + 32'(t) == 32'(HYP_BITS + 1 + b)) begin
        select[b] = 1'b1;
      end
    end
    return {compare, descending, select};
  endfunction

  // ------------------------------------------------------------------
  // Network pass: shuffle, then one compare-exchange column
  // ------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < NUM_HYP; i++) begin
      shuffled[((i << 1) | (i >> (HYP_BITS - 1))) & (NUM_HYP - 1)] = key[i];
    end
  end

  for (genvar m = 0; m < HALF; m++) begin : g_element
    logic upper_less;
    logic descending;
    logic swap;

    assign upper_less = shuffled[2*m] < shuffled[2*m+1];
    assign descending = pass_descending || ((pass_select & (HYP_BITS-1)'(m)) == '0);
    assign swap       = pass_compare && (descending ? upper_less : !upper_less);
    assign sorted[2*m]   = swap ? shuffled[2*m+1] : shuffled[2*m];
    assign sorted[2*m+1] = swap ? shuffled[2*m] : shuffled[2*m+1];
  end

  // ------------------------------------------------------------------
  // Round state
  // ------------------------------------------------------------------
  logic [ROUND_BITS-1:0]   round_number;
  logic [HYP_BITS:0]       survivors;
  logic [HYP_BITS:0]       issue_pos;
  logic [HYP_BITS:0]       issue_next;
  logic [HYP_BITS:0]       result_pos;
  logic [5:0]              tally;
  logic                    update_valid;
  logic [HYP_BITS-1:0]     update_pos;
  logic [5:0]              update_gain;
  logic [COUNT_BITS-1:0]   base;
  logic                    round_over;
  logic                    final_round;

  assign issue_next  = issue_pos + 1'b1;
  assign round_over  = (result_pos == survivors) && !update_valid;
  assign final_round = (round_number == ROUND_BITS'(HYP_BITS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= R_IDLE;
      round_cmd_valid <= 1'b0;
      rounds_done     <= 1'b0;
      winner_valid    <= 1'b0;
      winner          <= '0;
      update_valid    <= 1'b0;
    end else begin
      rounds_done  <= 1'b0;
      update_valid <= 1'b0;

      case (state)
        R_IDLE: begin
          if (rounds_start) begin
            round_number    <= '0;
            survivors       <= (HYP_BITS+1)'(NUM_HYP);
            issue_pos       <= '0;
            result_pos      <= '0;
            tally           <= '0;
            base            <= '0;
            round_cmd_valid <= 1'b1;
            round_cmd_hyp   <= '0;
            round_cmd_first <= '0;
            state           <= R_SCORE;
          end
        end

        R_SCORE: begin
          if (round_cmd_valid && round_cmd_ready) begin
            issue_pos       <= issue_next;
            round_cmd_valid <= (issue_next != survivors);
            round_cmd_hyp   <= ~key[issue_next[HYP_BITS-1:0]][HYP_BITS-1:0];
          end
          if (res_valid) begin
            if (res_last) begin
              tally        <= '0;
              update_valid <= 1'b1;
              update_pos   <= result_pos[HYP_BITS-1:0];
              update_gain  <= tally + 6'(res_inlier);
              result_pos   <= result_pos + 1'b1;
            end else begin
              tally <= tally + 6'(res_inlier);
            end
          end
          if (round_over) begin
            group <= STEP_BITS'(1);
            step  <= STEP_BITS'(1);
            {pass_compare, pass_descending, pass_select} <= pass_control(STEP_BITS'(1), STEP_BITS'(1));
            base  <= base + COUNT_BITS'(ROUND_LENGTH);
            state <= R_SORT;
          end
        end

        // the next round's first record, (base + 32) mod N, settles during the sort
        R_SORT: begin
          group <= next_group;
          step  <= next_step;
          {pass_compare, pass_descending, pass_select} <= pass_control(next_group, next_step);
          if (base >= score_count) begin
            base <= base - score_count;
          end
          if (last_pass) begin
            state <= R_CUT;
          end
        end

        R_CUT: begin
          round_number <= round_number + 1'b1;
          survivors    <= survivors >> 1;
          issue_pos    <= '0;
          result_pos   <= '0;
          if (final_round) begin
            rounds_done  <= 1'b1;
            winner       <= ~key[0][HYP_BITS-1:0];
            winner_valid <= key[0][HYP_BITS+8];
            state        <= R_IDLE;
          end else begin
            round_cmd_valid <= 1'b1;
            round_cmd_hyp   <= ~key[0][HYP_BITS-1:0];
            round_cmd_first <= base[INDEX_BITS-1:0];
            state           <= R_SCORE;
          end
        end

        default: begin
          state <= R_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Key updates
  // ------------------------------------------------------------------
  logic [7:0]              update_count;

  assign update_count = key[update_pos][HYP_BITS+7:HYP_BITS] + 8'(update_gain);

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_HYP; p++) begin
      if (state == R_IDLE && rounds_start) begin
        key[p] <= {1'b1, hyp_valid[p], 8'd0, ~HYP_BITS'(p)};
      end else if (state == R_SORT) begin
        key[p] <= sorted[p];
      end else if (state == R_CUT && (HYP_BITS+1)'(p) >= (survivors >> 1)) begin
        key[p][KEY_BITS-1] <= 1'b0;
      end else if (update_valid && update_pos == HYP_BITS'(p)) begin
        key[p][HYP_BITS+7:HYP_BITS] <= update_count;
      end
    end
  end

  // ------------------------------------------------------------------
  // Valid bits from the solver's writes
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hyp_valid <= '0;
    end else if (hyp_we) begin
      hyp_valid[hyp_waddr] <= hyp_wvalid;
    end
  end

  // The start pulse and the solver's writes arrive while the unit is idle.
  assign active = (state != R_IDLE) || update_valid || rounds_done || rounds_start || hyp_we;

endmodule
