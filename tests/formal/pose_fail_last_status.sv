// ------------------------------------------------------------------
// pose_fail_last_status.sv
// Formal wrapper: sent_failed against a failure taken from last_status
// ------------------------------------------------------------------

// Every input but the clock is free after the first reset, which covers
// any behaviour of the solver, scoring, load unit and sink. EARLY_LOAD
// reads last_status as if the controller's write at a load landed one
// edge earlier; the proof must fail then.

module pose_fail_last_status
  import ransac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // free inputs of the controller
  input  logic [15:0]            cfg_thresh,
  input  logic [17:0]            cfg_zmin,
  input  logic [31:0]            cfg_seed,
  input  logic                   prob_valid,
  input  logic                   prob_buf,
  input  logic [COUNT_BITS-1:0]  prob_count,
  input  logic                   prob_trunc,
  input  logic                   cmd_ready,
  input  logic                   cmd_done,
  input  logic                   res_valid,
  input  logic [31:0]            res_qw,
  input  logic [31:0]            res_qx,
  input  logic [31:0]            res_qy,
  input  logic [31:0]            res_qz,
  input  logic [31:0]            res_tx,
  input  logic [31:0]            res_ty,
  input  logic [31:0]            res_tz,
  input  logic [4:0]             res_flags,
  input  logic                   rounds_done,
  input  logic [HYP_BITS-1:0]    winner,
  input  logic                   winner_valid,
  input  logic                   inlier_done,
  input  logic [COUNT_BITS-1:0]  inlier_total,
  input  logic [8:0]             inlier_listed,

  // free sink
  input  logic                   pose_ready
);

  logic                   load_valid;
  logic                   load_ready;
  logic [31:0]            pose_qw;
  logic [31:0]            pose_qx;
  logic [31:0]            pose_qy;
  logic [31:0]            pose_qz;
  logic [31:0]            pose_tx;
  logic [31:0]            pose_ty;
  logic [31:0]            pose_tz;
  logic [15:0]            pose_inliers;
  logic [15:0]            pose_status;
  logic [15:0]            last_status;
  logic                   pose_valid;
  logic [63:0]            pose_data;
  logic                   pose_last;
  logic                   sent;
  logic                   sent_failed;

  ransac_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_thresh     (cfg_thresh),
    .cfg_zmin       (cfg_zmin),
    .cfg_seed       (cfg_seed),
    .prob_valid     (prob_valid),
    .prob_buf       (prob_buf),
    .prob_count     (prob_count),
    .prob_trunc     (prob_trunc),
    .prob_take      (),
    .buf_release    (),
    .buf_release_id (),
    .samp_start     (),
    .samp_seed      (),
    .samp_count     (),
    .cmd_valid      (),
    .cmd_ready      (cmd_ready),
    .cmd_op         (),
    .cmd_hyp        (),
    .cmd_buf        (),
    .cmd_count      (),
    .cmd_listed     (),
    .cmd_list       (),
    .cmd_done       (cmd_done),
    .res_valid      (res_valid),
    .res_ready      (),
    .res_qw         (res_qw),
    .res_qx         (res_qx),
    .res_qy         (res_qy),
    .res_qz         (res_qz),
    .res_tx         (res_tx),
    .res_ty         (res_ty),
    .res_tz         (res_tz),
    .res_flags      (res_flags),
    .rounds_start   (),
    .score_buf      (),
    .score_count    (),
    .score_thresh   (),
    .score_zmin     (),
    .rounds_done    (rounds_done),
    .winner         (winner),
    .winner_valid   (winner_valid),
    .inlier_start   (),
    .inlier_list    (),
    .inlier_done    (inlier_done),
    .inlier_total   (inlier_total),
    .inlier_listed  (inlier_listed),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .pose_qw        (pose_qw),
    .pose_qx        (pose_qx),
    .pose_qy        (pose_qy),
    .pose_qz        (pose_qz),
    .pose_tx        (pose_tx),
    .pose_ty        (pose_ty),
    .pose_tz        (pose_tz),
    .pose_inliers   (pose_inliers),
    .pose_status    (pose_status),
    .busy           (),
    .last_status    (last_status),
    .list_valid     (),
    .list0_problem  (),
    .list1_problem  (),
    .list0_total    (),
    .list1_total    (),
    .buf_full       ()
  );

  ransac_pose_out u_pose_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .qw          (pose_qw),
    .qx          (pose_qx),
    .qy          (pose_qy),
    .qz          (pose_qz),
    .tx          (pose_tx),
    .ty          (pose_ty),
    .tz          (pose_tz),
    .inliers     (pose_inliers),
    .status      (pose_status),
    .pose_valid  (pose_valid),
    .pose_data   (pose_data),
    .pose_last   (pose_last),
    .pose_ready  (pose_ready),
    .sent        (sent),
    .sent_failed (sent_failed)
  );

  // ------------------------------------------------------------------
  // the two derivations from last_status
  // ------------------------------------------------------------------

  function automatic logic failed(input logic [15:0] word);
    return word[ST_NO_HYPOTHESIS] || word[ST_TOO_FEW];
  endfunction

  logic        accept_last;
  logic [15:0] status_seen;
  logic        failed_in_unit;
  logic        failed_at_top;

  assign accept_last = pose_valid && pose_ready && pose_last;

`ifdef EARLY_LOAD
  assign status_seen = (load_valid && load_ready) ? pose_status : last_status;
`else
  assign status_seen = last_status;
`endif

  // as the pose output would register it with sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_in_unit <= 1'b0;
    end else begin
      failed_in_unit <= accept_last && failed(status_seen);
    end
  end

  // as the top would take it beside the register block
  assign failed_at_top = sent && failed(status_seen);

  // ------------------------------------------------------------------
  // properties
  // ------------------------------------------------------------------

  // checked from the first cycle after a reset edge; the reset is free
  // afterwards and may come again at any cycle
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      at_accept: assert (!accept_last
                         || (last_status[ST_NO_HYPOTHESIS] == pose_data[48 + ST_NO_HYPOTHESIS]
                             && last_status[ST_TOO_FEW] == pose_data[48 + ST_TOO_FEW]));
      in_unit:   assert (sent_failed == failed_in_unit);
      at_top:    assert (sent_failed == failed_at_top);
    end
  end

  // The case that matters is reachable: the next pose loads at the
  // earliest edge, in the cycle in which sent is high, with other failure
  // bits. With REACH defined this is asserted never to happen, so that a
  // bounded search fails on it and its trace is the witness.
`ifdef REACH
  always_comb begin
    if (reset_seen) begin
      reach_early_load: assert (!(rst_n && sent && load_valid && load_ready
                                  && failed(pose_status) != failed(last_status)));
    end
  end
`endif

endmodule
