// ------------------------------------------------------------------
// ransac_ctrl.sv
// Problem sequencer from hand-over to pose output
// ------------------------------------------------------------------

module ransac_ctrl
  import ransac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // configuration from the registers
  input  logic [15:0]            cfg_thresh,
  input  logic [17:0]            cfg_zmin,
  input  logic [31:0]            cfg_seed,

  // load unit
  input  logic                   prob_valid,
  input  logic                   prob_buf,
  input  logic [COUNT_BITS-1:0]  prob_count,
  input  logic                   prob_trunc,
  output logic                   prob_take,
  output logic                   buf_release,
  output logic                   buf_release_id,

  // sampler
  output logic                   samp_start,
  output logic [31:0]            samp_seed,
  output logic [COUNT_BITS-1:0]  samp_count,

  // solver commands
  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [1:0]             cmd_op,
  output logic [HYP_BITS-1:0]    cmd_hyp,
  output logic                   cmd_buf,
  output logic [COUNT_BITS-1:0]  cmd_count,
  output logic [8:0]             cmd_listed,
  output logic                   cmd_list,
  input  logic                   cmd_done,

  // solver result
  input  logic                   res_valid,
  output logic                   res_ready,
  input  logic [31:0]            res_qw,
  input  logic [31:0]            res_qx,
  input  logic [31:0]            res_qy,
  input  logic [31:0]            res_qz,
  input  logic [31:0]            res_tx,
  input  logic [31:0]            res_ty,
  input  logic [31:0]            res_tz,
  input  logic [4:0]             res_flags,

  // scoring subsystem
  output logic                   rounds_start,
  output logic                   score_buf,
  output logic [COUNT_BITS-1:0]  score_count,
  output logic [15:0]            score_thresh,
  output logic [17:0]            score_zmin,
  input  logic                   rounds_done,
  input  logic [HYP_BITS-1:0]    winner,
  input  logic                   winner_valid,
  output logic                   inlier_start,
  output logic                   inlier_list,
  input  logic                   inlier_done,
  input  logic [COUNT_BITS-1:0]  inlier_total,
  input  logic [8:0]             inlier_listed,

  // pose output
  output logic                   load_valid,
  input  logic                   load_ready,
  output logic [31:0]            pose_qw,
  output logic [31:0]            pose_qx,
  output logic [31:0]            pose_qy,
  output logic [31:0]            pose_qz,
  output logic [31:0]            pose_tx,
  output logic [31:0]            pose_ty,
  output logic [31:0]            pose_tz,
  output logic [15:0]            pose_inliers,
  output logic [15:0]            pose_status,

  // status for the registers
  output logic                   busy,
  output logic [15:0]            last_status,
  output logic [1:0]             list_valid,
  output logic [7:0]             list0_problem,
  output logic [7:0]             list1_problem,
  output logic [COUNT_BITS-1:0]  list0_total,
  output logic [COUNT_BITS-1:0]  list1_total,
  output logic [1:0]             buf_full
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_START,
    S_HYP,
    S_ROUNDS,
    S_INLIER,
    S_REFINE,
    S_RESULT,
    S_SEND
  } state_t;

  state_t                  state;
  logic [HYP_BITS:0]       issued;
  logic [HYP_BITS:0]       finished;
  logic [7:0]              problem;
  logic                    trunc;
  logic                    list;
  logic [COUNT_BITS-1:0]   total;
  logic [7:0]              flags;
  logic                    take;

  localparam logic [HYP_BITS:0] ALL_HYP = (HYP_BITS+1)'(NUM_HYP);

  // problem sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      prob_take    <= 1'b0;
      buf_release  <= 1'b0;
      samp_start   <= 1'b0;
      cmd_valid    <= 1'b0;
      rounds_start <= 1'b0;
      inlier_start <= 1'b0;
      res_ready    <= 1'b0;
      load_valid   <= 1'b0;
      issued       <= '0;
      finished     <= '0;
      problem      <= '0;
      last_status  <= '0;
      list_valid   <= '0;
      flags        <= '0;
      total        <= '0;
    end else begin
      prob_take    <= 1'b0;
      buf_release  <= 1'b0;
      samp_start   <= 1'b0;
      rounds_start <= 1'b0;
      inlier_start <= 1'b0;

      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end

      if (cmd_done) begin
        finished <= finished + 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (take) begin
            prob_take <= 1'b1;
            state     <= S_START;
          end
        end

        // fewer than four records are not solved
        S_START: begin
          issued   <= '0;
          finished <= '0;
          if (score_count < 4) begin
            flags               <= '0;
            flags[ST_TOO_FEW]   <= 1'b1;
            flags[ST_TRUNCATED] <= trunc;
            total               <= '0;
            state <= S_SEND;
          end else begin
            samp_start <= 1'b1;
            state      <= S_HYP;
          end
        end

        S_HYP: begin
          if (!cmd_valid && issued != ALL_HYP && !samp_start) begin
            cmd_valid <= 1'b1;
            cmd_op    <= 2'd0;
            cmd_hyp   <= issued[HYP_BITS-1:0];
            issued    <= issued + 1'b1;
          end
          if (finished == ALL_HYP) begin
            rounds_start <= 1'b1;
            state        <= S_ROUNDS;
          end
        end

        S_ROUNDS: begin
          if (rounds_done) begin
            if (winner_valid) begin
              inlier_start     <= 1'b1;
              list_valid[list] <= 1'b0;
              cmd_hyp          <= winner;
              state            <= S_INLIER;
            end else begin
              flags                   <= '0;
              flags[ST_NO_HYPOTHESIS] <= 1'b1;
              flags[ST_TRUNCATED]     <= trunc;
              total                   <= '0;
              state <= S_SEND;
            end
          end
        end

        S_INLIER: begin
          if (inlier_done) begin
            total            <= inlier_total;
            cmd_listed       <= inlier_listed;
            list_valid[list] <= 1'b1;
            cmd_valid        <= 1'b1;
            cmd_op           <= 2'd1;
            state            <= S_REFINE;
          end
        end

        S_REFINE: begin
          if (res_valid) begin
            res_ready <= 1'b1;
            state     <= S_RESULT;
          end
        end

        S_RESULT: begin
          res_ready                <= 1'b0;
          flags                    <= {3'b000, res_flags};
          flags[ST_TRUNCATED]      <= trunc;
          flags[ST_LIST_TRUNCATED] <= (total > COUNT_BITS'(LIST_ENTRIES));
          state                    <= S_SEND;
        end

        S_SEND: begin
          if (!load_valid) begin
            load_valid <= 1'b1;
          end else if (load_ready) begin
            load_valid  <= 1'b0;
            buf_release <= 1'b1;
            last_status <= pose_status;
            problem     <= problem + 1'b1;
            state       <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // problem capture, on the edge that leaves S_IDLE
  assign take = (state == S_IDLE) && prob_valid && !prob_take;

  always_ff @(posedge clk) begin
    if (take) begin
      score_buf    <= prob_buf;
      score_count  <= prob_count;
      trunc        <= prob_trunc;
      list         <= problem[0];
      score_thresh <= cfg_thresh;
      score_zmin   <= cfg_zmin;
      samp_seed    <= cfg_seed;
    end
  end

  // result capture, zero unless refined
  always_ff @(posedge clk) begin
    if (state == S_RESULT) begin
      pose_qw <= res_qw;
      pose_qx <= res_qx;
      pose_qy <= res_qy;
      pose_qz <= res_qz;
      pose_tx <= res_tx;
      pose_ty <= res_ty;
      pose_tz <= res_tz;
    end else if (state == S_START || state == S_ROUNDS) begin
      pose_qw <= '0;
      pose_qx <= '0;
      pose_qy <= '0;
      pose_qz <= '0;
      pose_tx <= '0;
      pose_ty <= '0;
      pose_tz <= '0;
    end
  end

  // list information
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list0_problem <= '0;
      list0_total   <= '0;
      list1_problem <= '0;
      list1_total   <= '0;
    end else if (state == S_INLIER && inlier_done) begin
      if (list) begin
        list1_problem <= problem;
        list1_total   <= inlier_total;
      end else begin
        list0_problem <= problem;
        list0_total   <= inlier_total;
      end
    end
  end

  assign pose_inliers   = 16'(total);
  assign pose_status    = {problem, flags};
  assign buf_release_id = score_buf;
  assign samp_count     = score_count;
  assign cmd_buf        = score_buf;
  assign cmd_count      = score_count;
  assign cmd_list       = list;
  assign inlier_list    = list;
  assign busy           = (state != S_IDLE);

  // a buffer is full from its last beat until its pose is handed over
  assign buf_full[0] = (prob_valid && !prob_buf) || (busy && !score_buf);
  assign buf_full[1] = (prob_valid && prob_buf) || (busy && score_buf);

endmodule
