// ------------------------------------------------------------------
// ransac_solver_seq.sv
// Solver command control and block sequencer
// ------------------------------------------------------------------

module ransac_solver_seq
  import ransac_pkg::*;
  import ransac_solver_map_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // commands
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [1:0]           cmd_op,
  input  logic [HYP_BITS-1:0]  cmd_hyp,
  input  logic                 cmd_buf,
  input  logic [8:0]           cmd_listed,
  input  logic                 cmd_list,

  // sampler
  output logic                 samp_take,
  input  logic                 samp_valid,
  input  logic [39:0]          samp_quad,

  // record prefetch
  output logic                 pair_start,
  output logic [3:0]           pair_count,
  output logic [79:0]          pair_index,
  output logic                 list_start,
  output logic [8:0]           list_entry,
  output logic [3:0]           list_count,
  output logic                 list_select,
  output logic                 buffer,
  output logic                 hyp_start,
  output logic [HYP_BITS-1:0]  hyp_address,
  output logic                 release_slots,
  output logic                 flush,
  input  logic                 slot_full,
  input  logic                 fetch_busy,
  input  logic                 hyp_loaded,

  // hypothesis writer
  output logic                 trigger,
  output logic [1:0]           run_count,
  output logic [HYP_BITS-1:0]  run_hyp [2],
  output logic [39:0]          run_quad [2],
  input  logic                 writer_busy,

  // instruction fetch
  output logic                 fetch_valid,
  output logic [PC_BITS-1:0]   fetch_pc,
  output logic                 fetch_ctx,
  output logic                 fetch_barrel,
  input  logic                 stop_set,
  input  logic                 pipe_busy,

  // refine result
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic                 refine_done,
  output logic                 active
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_RUN,
    S_WAIT,
    S_DRAIN,
    S_RESULT
  } seq_state_t;

  localparam logic [4:0] DRAIN_CYCLES = 5'(FMA_LATENCY + 2);

  seq_state_t           phase;
  logic [2:0]           block;
  logic [PC_BITS-1:0]   pc;
  logic                 ctx;
  logic [4:0]           drain;
  logic [1:0]           iteration;
  logic [8:0]           remaining;

  logic                 pend_valid [2];
  logic                 pend_quad_ok [2];
  logic [HYP_BITS-1:0]  pend_hyp [2];
  logic [39:0]          pend_quad [2];
  logic                 pair_fetching;

  logic                 ref_pending;
  logic                 ref_active;
  logic [HYP_BITS-1:0]  ref_hyp;
  logic [8:0]           ref_listed;
  logic                 ref_list;

  logic                 prefetch_active;
  logic [1:0]           prefetch_iteration;
  logic [8:0]           prefetch_remaining;

  // ================================================================
  // Conditions
  // ================================================================

  logic       accept;
  logic [1:0] pend_count;
  logic       pend_quads;
  logic       pair_ready;
  logic       barrel;
  logic       last;
  logic [2:0] successor;
  logic       successor_drain;
  logic       ready_successor;
  logic       ready_block;
  logic [3:0] group;

  assign accept     = cmd_valid && cmd_ready;
  assign pend_count = 2'(pend_valid[0]) + 2'(pend_valid[1]);
  assign pend_quads = (!pend_valid[0] || pend_quad_ok[0]) && (!pend_valid[1] || pend_quad_ok[1]);
  assign pair_ready = pair_fetching && slot_full && !fetch_busy;
  assign barrel     = BLOCK_BARREL[block];
  assign last       = (phase == S_RUN) && (pc == BLOCK_LAST[block]) && (ctx || !barrel);

  function automatic logic block_ready(input logic [2:0] which, input logic pair,
                                       input logic full, input logic loaded);
    case (which)
      3'(B_P3P):       block_ready = pair;
      3'(B_GN_INIT):   block_ready = loaded;
      3'(B_GN_ACCUM4): block_ready = full;
      3'(B_GN_ACCUM1): block_ready = full;
      default:         block_ready = 1'b1;
    endcase
  endfunction

  always_comb begin
    successor_drain = 1'b0;
    case (block)
      3'(B_P3P):       successor = 3'(B_P3P);
      3'(B_GN_INIT):   successor = (ref_listed < 9'(MIN_REFINE_INLIERS)) ? 3'(B_GN_GUARD) : 3'(B_GN_CLEAR);
      3'(B_GN_GUARD):  successor = 3'(B_GN_FINISH);
      3'(B_GN_CLEAR):  successor = (ref_listed >= 9'd4) ? 3'(B_GN_ACCUM4) : 3'(B_GN_ACCUM1);
      3'(B_GN_ACCUM4),
      3'(B_GN_ACCUM1): begin
        if (remaining == 9'd0) begin
          successor = 3'(B_GN_SOLVE);
        end else if (remaining >= 9'd4) begin
          successor = 3'(B_GN_ACCUM4);
        end else begin
          successor = 3'(B_GN_ACCUM1);
        end
      end
      default: begin
        successor       = 3'(B_GN_FINISH);
        successor_drain = 1'b1;
      end
    endcase
  end

  assign ready_successor = block_ready(successor, pair_ready, slot_full, hyp_loaded);
  assign ready_block     = block_ready(block, pair_ready, slot_full, hyp_loaded);
  assign group           = (prefetch_remaining >= 9'd4) ? 4'd4 : 4'd1;

  // ================================================================
  // Job pulses
  // ================================================================

  assign pair_start    = !pair_fetching && !ref_active && pend_quads && !slot_full && !fetch_busy
                       && (pend_count == 2'd2 || (pend_count == 2'd1 && ref_pending));
  assign pair_count    = pend_valid[1] ? 4'd8 : 4'd4;
  assign pair_index    = {pend_quad[1], pend_quad[0]};
  assign list_start    = ref_active && prefetch_active && !slot_full && !fetch_busy;
  assign list_entry    = ref_listed - prefetch_remaining;
  assign list_count    = group;
  assign list_select   = ref_list;
  assign hyp_address   = ref_hyp;
  assign release_slots = (phase == S_RUN) && BLOCK_FIELDS[block] && (pc == BLOCK_RELEASE[block])
                       && (ctx || !barrel);
  assign trigger       = last && block == 3'(B_P3P);
  assign fetch_valid   = phase == S_RUN;
  assign fetch_pc      = pc;
  assign fetch_ctx     = ctx;
  assign fetch_barrel  = barrel;

  logic start_refine;
  logic drained;

  assign start_refine = ref_pending && !ref_active && pend_count == 2'd0 && !pair_fetching
                      && phase == S_IDLE && !writer_busy;
  assign hyp_start    = start_refine;
  assign drained      = phase == S_DRAIN && drain == 5'd0;
  assign flush        = drained && block == 3'(B_GN_FINISH) && !fetch_busy;

  // ================================================================
  // Sequence
  // ================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase           <= S_IDLE;
      block           <= 3'(B_P3P);
      pc              <= '0;
      ctx             <= 1'b0;
      cmd_ready       <= 1'b0;
      samp_take       <= 1'b0;
      pend_valid[0]   <= 1'b0;
      pend_valid[1]   <= 1'b0;
      pair_fetching   <= 1'b0;
      ref_pending     <= 1'b0;
      ref_active      <= 1'b0;
      prefetch_active <= 1'b0;
      res_valid       <= 1'b0;
      refine_done     <= 1'b0;
      run_count       <= '0;
    end else begin
      samp_take   <= 1'b0;
      refine_done <= 1'b0;
      cmd_ready   <= !accept && !ref_pending && !ref_active && !res_valid && !pair_fetching
                   && pend_count != 2'd2;

      // commands
      if (accept) begin
        buffer <= cmd_buf;
        if (cmd_op == 2'd0) begin
          if (!pend_valid[0]) begin
            pend_valid[0]   <= 1'b1;
            pend_quad_ok[0] <= 1'b0;
            pend_hyp[0]     <= cmd_hyp;
          end else begin
            pend_valid[1]   <= 1'b1;
            pend_quad_ok[1] <= 1'b0;
            pend_hyp[1]     <= cmd_hyp;
          end
        end else begin
          ref_pending <= 1'b1;
          ref_hyp     <= cmd_hyp;
          ref_listed  <= cmd_listed;
          ref_list    <= cmd_list;
        end
      end

      // quadruples, one take at a time
      if (samp_valid && !samp_take) begin
        if (pend_valid[0] && !pend_quad_ok[0]) begin
          pend_quad[0]    <= samp_quad;
          pend_quad_ok[0] <= 1'b1;
          samp_take       <= 1'b1;
        end else if (pend_valid[1] && !pend_quad_ok[1]) begin
          pend_quad[1]    <= samp_quad;
          pend_quad_ok[1] <= 1'b1;
          samp_take       <= 1'b1;
        end
      end

      if (pair_start) begin
        pair_fetching <= 1'b1;
      end

      // refinement prefetch, groups of four then single records
      if (list_start) begin
        if (prefetch_remaining == 9'(group)) begin
          if (prefetch_iteration == 2'd2) begin
            prefetch_active <= 1'b0;
          end
          prefetch_iteration <= prefetch_iteration + 1'b1;
          prefetch_remaining <= ref_listed;
        end else begin
          prefetch_remaining <= prefetch_remaining - 9'(group);
        end
      end

      if (start_refine) begin
        ref_pending        <= 1'b0;
        ref_active         <= 1'b1;
        iteration          <= '0;
        prefetch_active    <= ref_listed >= 9'(MIN_REFINE_INLIERS);
        prefetch_iteration <= '0;
        prefetch_remaining <= ref_listed;
        block              <= 3'(B_GN_INIT);
        phase              <= S_WAIT;
      end

      case (phase)
        S_IDLE: begin
          if (pair_ready) begin
            block <= 3'(B_P3P);
            pc    <= BLOCK_ENTRY[B_P3P];
            ctx   <= 1'b0;
            phase <= S_RUN;
          end
        end

        S_RUN: begin
          if (barrel) begin
            ctx <= !ctx;
            if (ctx) begin
              pc <= pc + 1'b1;
            end
          end else begin
            pc <= pc + 1'b1;
          end
          if (last) begin
            if (successor_drain) begin
              drain <= DRAIN_CYCLES;
              phase <= S_DRAIN;
            end else if (block == 3'(B_P3P) && !pair_ready) begin
              phase <= S_IDLE;
            end else if (ready_successor) begin
              block <= successor;
              pc    <= BLOCK_ENTRY[successor];
              ctx   <= 1'b0;
            end else begin
              block <= successor;
              phase <= S_WAIT;
            end
          end
        end

        S_WAIT: begin
          if (ready_block) begin
            pc    <= BLOCK_ENTRY[block];
            ctx   <= 1'b0;
            phase <= S_RUN;
          end
        end

        S_DRAIN: begin
          if (drain != 5'd0) begin
            drain <= drain - 1'b1;
          end else if (block == 3'(B_GN_SOLVE)) begin
            if (stop_set || iteration == 2'd2) begin
              block <= 3'(B_GN_FINISH);
              pc    <= BLOCK_ENTRY[B_GN_FINISH];
            end else begin
              iteration <= iteration + 1'b1;
              block     <= 3'(B_GN_CLEAR);
              pc        <= BLOCK_ENTRY[B_GN_CLEAR];
            end
            ctx   <= 1'b0;
            phase <= S_RUN;
          end else if (!fetch_busy) begin
            res_valid   <= 1'b1;
            refine_done <= 1'b1;
            ref_active  <= 1'b0;
            phase       <= S_RESULT;
          end
        end

        S_RESULT: begin
          if (res_ready) begin
            res_valid <= 1'b0;
            phase     <= S_IDLE;
          end
        end

        default: begin
          phase <= S_IDLE;
        end
      endcase

      // block starts
      if (phase == S_IDLE && pair_ready
          || last && block == 3'(B_P3P) && pair_ready) begin
        run_count     <= pend_count;
        run_hyp[0]    <= pend_hyp[0];
        run_hyp[1]    <= pend_hyp[1];
        run_quad[0]   <= pend_quad[0];
        run_quad[1]   <= pend_quad[1];
        pend_valid[0] <= 1'b0;
        pend_valid[1] <= 1'b0;
        pair_fetching <= 1'b0;
      end
      if (last && !successor_drain && successor == 3'(B_GN_CLEAR)
          || drained && block == 3'(B_GN_SOLVE) && !(stop_set || iteration == 2'd2)) begin
        remaining <= ref_listed;
      end
      if (phase == S_RUN && last && !successor_drain && ready_successor
          || phase == S_WAIT && ready_block) begin
        if ((phase == S_WAIT ? block : successor) == 3'(B_GN_ACCUM4)) begin
          remaining <= remaining - 9'd4;
        end else if ((phase == S_WAIT ? block : successor) == 3'(B_GN_ACCUM1)) begin
          remaining <= remaining - 9'd1;
        end
      end
      if (drained && block == 3'(B_GN_SOLVE) && (stop_set || iteration == 2'd2)
          || last && successor == 3'(B_GN_FINISH) && !successor_drain) begin
        prefetch_active <= 1'b0;
      end
    end
  end

  assign active = phase != S_IDLE || pend_valid[0] || pend_valid[1] || ref_pending || ref_active
                || fetch_busy || writer_busy || res_valid || samp_take || pipe_busy || !cmd_ready;

endmodule
