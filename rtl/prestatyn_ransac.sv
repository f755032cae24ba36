// ------------------------------------------------------------------
// prestatyn_ransac.sv
// Absolute-pose RANSAC engine, top level
// ------------------------------------------------------------------

module prestatyn_ransac
  import ransac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // north edge, feature matcher
  input  logic        corr_valid,
  output logic        corr_ready,
  input  logic [79:0] corr_data,
  input  logic        corr_last,

  // south edge, sensor fusion
  output logic        pose_valid,
  input  logic        pose_ready,
  output logic [63:0] pose_data,
  output logic        pose_last,

  // west edge, registers
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // west edge, test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;

  ransac_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  ransac_clock_mux u_apb_clock (
    .pclk      (pclk),
    .clk       (clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  ransac_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Nets between units
  // ------------------------------------------------------------------

  // configuration and status
  logic [15:0]            cfg_thresh;
  logic [17:0]            cfg_zmin;
  logic [31:0]            cfg_seed;
  logic                   busy;
  logic [1:0]             buf_full;
  logic [15:0]            last_status;
  logic                   pose_sent;
  logic                   pose_sent_failed;
  logic                   pose_sent_stopped;
  logic [1:0]             list_valid;
  logic [7:0]             list0_problem;
  logic [7:0]             list1_problem;
  logic [COUNT_BITS-1:0]  list0_total;
  logic [COUNT_BITS-1:0]  list1_total;

  // register crossing
  logic                   req_valid;
  logic                   req_write;
  logic [11:0]            req_addr;
  logic [31:0]            req_wdata;
  logic [3:0]             req_strb;
  logic                   resp_valid;
  logic [31:0]            resp_rdata;
  logic                   resp_err;

  // load and store
  logic                   load_corr_ready;
  logic                   wr_en;
  logic                   wr_buf;
  logic [INDEX_BITS-1:0]  wr_index;
  logic [RECORD_BITS-1:0] wr_record;
  logic                   prob_valid;
  logic                   prob_buf;
  logic [COUNT_BITS-1:0]  prob_count;
  logic                   prob_trunc;
  logic                   prob_take;
  logic                   buf_release;
  logic                   buf_release_id;
  logic                   a_req;
  logic                   a_buf;
  logic [INDEX_BITS-1:0]  a_index;
  logic                   a_rvalid;
  logic [RECORD_BITS-1:0] a_record;
  logic                   b_req;
  logic                   b_buf;
  logic [INDEX_BITS-1:0]  b_index;
  logic                   b_gnt;
  logic                   b_rvalid;
  logic [RECORD_BITS-1:0] b_record;

  // sampler
  logic                   samp_start;
  logic [31:0]            samp_seed;
  logic [COUNT_BITS-1:0]  samp_count;
  logic                   samp_take;
  logic                   samp_valid;
  logic [39:0]            samp_quad;

  // solver
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic [1:0]             cmd_op;
  logic [HYP_BITS-1:0]    cmd_hyp;
  logic                   cmd_buf;
  logic [COUNT_BITS-1:0]  cmd_count;
  logic [8:0]             cmd_listed;
  logic                   cmd_list;
  logic                   cmd_done;
  logic                   res_valid;
  logic                   res_ready;
  logic [31:0]            res_qw;
  logic [31:0]            res_qx;
  logic [31:0]            res_qy;
  logic [31:0]            res_qz;
  logic [31:0]            res_tx;
  logic [31:0]            res_ty;
  logic [31:0]            res_tz;
  logic [4:0]             res_flags;

  // hypothesis store
  logic                   hyp_we;
  logic [HYP_BITS-1:0]    hyp_waddr;
  logic [255:0]           hyp_wdata;
  logic                   hyp_re0;
  logic [HYP_BITS-1:0]    hyp_raddr0;
  logic                   hyp_rvalid0;
  logic [255:0]           hyp_rdata0;
  logic                   hyp_re1;
  logic [HYP_BITS-1:0]    hyp_raddr1;
  logic                   hyp_rvalid1;
  logic [255:0]           hyp_rdata1;

  // inlier list store
  logic                   list_we;
  logic                   list_wsel;
  logic [7:0]             list_waddr;
  logic [31:0]            list_wdata;
  logic                   list_re0;
  logic                   list_sel0;
  logic [7:0]             list_raddr0;
  logic                   list_rvalid0;
  logic [31:0]            list_rdata0;
  logic                   list_re1;
  logic                   list_sel1;
  logic [7:0]             list_raddr1;
  logic                   list_rvalid1;
  logic [31:0]            list_rdata1;

  // scoring subsystem
  logic                   rounds_start;
  logic                   score_buf;
  logic [COUNT_BITS-1:0]  score_count;
  logic [15:0]            score_thresh;
  logic [17:0]            score_zmin;
  logic                   rounds_done;
  logic [HYP_BITS-1:0]    winner;
  logic                   winner_valid;
  logic                   inlier_start;
  logic                   inlier_list;
  logic                   inlier_done;
  logic [COUNT_BITS-1:0]  inlier_total;
  logic [8:0]             inlier_listed;
  logic                   round_cmd_valid;
  logic                   round_cmd_ready;
  logic [HYP_BITS-1:0]    round_cmd_hyp;
  logic [INDEX_BITS-1:0]  round_cmd_first;
  logic                   inlier_cmd_valid;
  logic                   inlier_cmd_ready;
  logic [HYP_BITS-1:0]    inlier_cmd_hyp;
  logic                   score_valid;
  logic                   score_inlier;
  logic                   score_last;
  logic [INDEX_BITS-1:0]  score_index;
  logic [15:0]            score_id;

  // pose output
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
  logic                   out_valid;

  // clock gates
  logic                   load_active;
  logic                   solver_active;
  logic                   score_active;
  logic                   rank_active;
  logic                   inlier_active;
  logic                   load_clk;
  logic                   solver_clk;
  logic                   score_clk;
  logic                   rank_clk;

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------

  // Each enable also carries the requests that wake the unit, so the
  // edge that registers a request is never gated away.
  ransac_clock_gate u_load_gate (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .en      (load_active | corr_valid | prob_take | buf_release),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  ransac_clock_gate u_solver_gate (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .en      (solver_active | cmd_valid),
    .scan_en (scan_en),
    .gclk    (solver_clk)
  );

  ransac_clock_gate u_score_gate (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .en      (score_active | round_cmd_valid | inlier_cmd_valid),
    .scan_en (scan_en),
    .gclk    (score_clk)
  );

  ransac_clock_gate u_rank_gate (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .en      (rank_active | rounds_start | hyp_we | inlier_active | inlier_start),
    .scan_en (scan_en),
    .gclk    (rank_clk)
  );

  // ------------------------------------------------------------------
  // Registers and crossing
  // ------------------------------------------------------------------

  ransac_cdc u_cdc (
    .pclk        (apb_clk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .resp_valid  (resp_valid),
    .resp_rdata  (resp_rdata),
    .resp_err    (resp_err)
  );

  ransac_csr u_csr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strb      (req_strb),
    .resp_valid    (resp_valid),
    .resp_rdata    (resp_rdata),
    .resp_err      (resp_err),
    .cfg_thresh    (cfg_thresh),
    .cfg_zmin      (cfg_zmin),
    .cfg_seed      (cfg_seed),
    .busy          (busy),
    .buf_full      (buf_full),
    .last_status   (last_status),
    .pose_sent        (pose_sent),
    .pose_sent_failed (pose_sent_failed),
    .pose_sent_stopped (pose_sent_stopped),
    .list_valid    (list_valid),
    .list0_problem (list0_problem),
    .list1_problem (list1_problem),
    .list0_total   (list0_total),
    .list1_total   (list1_total),
    .list_re       (list_re1),
    .list_sel      (list_sel1),
    .list_raddr    (list_raddr1),
    .list_rvalid   (list_rvalid1),
    .list_rdata    (list_rdata1),
    .irq           (irq)
  );

  // ------------------------------------------------------------------
  // Load and correspondence store
  // ------------------------------------------------------------------

  ransac_load u_load (
    .clk            (load_clk),
    .rst_n          (core_rst_n),
    .corr_valid     (corr_valid),
    .corr_last      (corr_last),
    .corr_data      (corr_data),
    .corr_ready     (load_corr_ready),
    .wr_en          (wr_en),
    .wr_buf         (wr_buf),
    .wr_index       (wr_index),
    .wr_record      (wr_record),
    .prob_valid     (prob_valid),
    .prob_buf       (prob_buf),
    .prob_count     (prob_count),
    .prob_trunc     (prob_trunc),
    .prob_take      (prob_take),
    .buf_release    (buf_release),
    .buf_release_id (buf_release_id),
    .active         (load_active)
  );

  // no beat is accepted from the moment the core reset asserts
  assign corr_ready = load_corr_ready & core_rst_n;

  ransac_corr_store u_corr_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wr_en     (wr_en),
    .wr_buf    (wr_buf),
    .wr_index  (wr_index),
    .wr_record (wr_record),
    .a_req     (a_req),
    .a_buf     (a_buf),
    .a_index   (a_index),
    .a_rvalid  (a_rvalid),
    .a_record  (a_record),
    .b_req     (b_req),
    .b_buf     (b_buf),
    .b_index   (b_index),
    .b_gnt     (b_gnt),
    .b_rvalid  (b_rvalid),
    .b_record  (b_record)
  );

  // ------------------------------------------------------------------
  // Problem sequencer
  // ------------------------------------------------------------------

  ransac_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_thresh     (cfg_thresh),
    .cfg_zmin       (cfg_zmin),
    .cfg_seed       (cfg_seed),
    .prob_valid     (prob_valid),
    .prob_buf       (prob_buf),
    .prob_count     (prob_count),
    .prob_trunc     (prob_trunc),
    .prob_take      (prob_take),
    .buf_release    (buf_release),
    .buf_release_id (buf_release_id),
    .samp_start     (samp_start),
    .samp_seed      (samp_seed),
    .samp_count     (samp_count),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_hyp        (cmd_hyp),
    .cmd_buf        (cmd_buf),
    .cmd_count      (cmd_count),
    .cmd_listed     (cmd_listed),
    .cmd_list       (cmd_list),
    .cmd_done       (cmd_done),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_qw         (res_qw),
    .res_qx         (res_qx),
    .res_qy         (res_qy),
    .res_qz         (res_qz),
    .res_tx         (res_tx),
    .res_ty         (res_ty),
    .res_tz         (res_tz),
    .res_flags      (res_flags),
    .rounds_start   (rounds_start),
    .score_buf      (score_buf),
    .score_count    (score_count),
    .score_thresh   (score_thresh),
    .score_zmin     (score_zmin),
    .rounds_done    (rounds_done),
    .winner         (winner),
    .winner_valid   (winner_valid),
    .inlier_start   (inlier_start),
    .inlier_list    (inlier_list),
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
    .busy           (busy),
    .last_status    (last_status),
    .list_valid     (list_valid),
    .list0_problem  (list0_problem),
    .list1_problem  (list1_problem),
    .list0_total    (list0_total),
    .list1_total    (list1_total),
    .buf_full       (buf_full)
  );

  // ------------------------------------------------------------------
  // Hypotheses
  // ------------------------------------------------------------------

  ransac_sampler u_sampler (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (samp_start),
    .seed       (samp_seed),
    .count      (samp_count),
    .take       (samp_take),
    .quad_valid (samp_valid),
    .quad       (samp_quad)
  );

  ransac_solver u_solver (
    .clk         (solver_clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_hyp     (cmd_hyp),
    .cmd_buf     (cmd_buf),
    .cmd_count   (cmd_count),
    .cmd_listed  (cmd_listed),
    .cmd_list    (cmd_list),
    .done        (cmd_done),
    .samp_take   (samp_take),
    .samp_valid  (samp_valid),
    .samp_quad   (samp_quad),
    .b_req       (b_req),
    .b_buf       (b_buf),
    .b_index     (b_index),
    .b_gnt       (b_gnt),
    .b_rvalid    (b_rvalid),
    .b_record    (b_record),
    .hyp_we      (hyp_we),
    .hyp_waddr   (hyp_waddr),
    .hyp_wdata   (hyp_wdata),
    .hyp_re      (hyp_re1),
    .hyp_raddr   (hyp_raddr1),
    .hyp_rvalid  (hyp_rvalid1),
    .hyp_rdata   (hyp_rdata1),
    .list_re     (list_re0),
    .list_sel    (list_sel0),
    .list_raddr  (list_raddr0),
    .list_rvalid (list_rvalid0),
    .list_rdata  (list_rdata0),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_qw      (res_qw),
    .res_qx      (res_qx),
    .res_qy      (res_qy),
    .res_qz      (res_qz),
    .res_tx      (res_tx),
    .res_ty      (res_ty),
    .res_tz      (res_tz),
    .res_flags   (res_flags),
    .active      (solver_active)
  );

  ransac_hyp_store u_hyp_store (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .we      (hyp_we),
    .waddr   (hyp_waddr),
    .wdata   (hyp_wdata),
    .re0     (hyp_re0),
    .raddr0  (hyp_raddr0),
    .rvalid0 (hyp_rvalid0),
    .rdata0  (hyp_rdata0),
    .re1     (hyp_re1),
    .raddr1  (hyp_raddr1),
    .rvalid1 (hyp_rvalid1),
    .rdata1  (hyp_rdata1)
  );

  // ------------------------------------------------------------------
  // Scoring, ranking and inlier pass
  // ------------------------------------------------------------------

  ransac_score u_score (
    .clk              (score_clk),
    .rst_n            (core_rst_n),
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
    .hyp_re           (hyp_re0),
    .hyp_raddr        (hyp_raddr0),
    .hyp_rvalid       (hyp_rvalid0),
    .hyp_rdata        (hyp_rdata0),
    .a_req            (a_req),
    .a_buf            (a_buf),
    .a_index          (a_index),
    .a_rvalid         (a_rvalid),
    .a_record         (a_record),
    .res_valid        (score_valid),
    .res_inlier       (score_inlier),
    .res_last         (score_last),
    .res_index        (score_index),
    .res_id           (score_id),
    .active           (score_active)
  );

  ransac_rank u_rank (
    .clk             (rank_clk),
    .rst_n           (core_rst_n),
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
    .res_valid       (score_valid),
    .res_inlier      (score_inlier),
    .res_last        (score_last),
    .active          (rank_active)
  );

  ransac_inlier u_inlier (
    .clk              (rank_clk),
    .rst_n            (core_rst_n),
    .inlier_start     (inlier_start),
    .inlier_list      (inlier_list),
    .winner           (winner),
    .inlier_done      (inlier_done),
    .inlier_total     (inlier_total),
    .inlier_listed    (inlier_listed),
    .inlier_cmd_valid (inlier_cmd_valid),
    .inlier_cmd_ready (inlier_cmd_ready),
    .inlier_cmd_hyp   (inlier_cmd_hyp),
    .res_valid        (score_valid),
    .res_inlier       (score_inlier),
    .res_last         (score_last),
    .res_index        (score_index),
    .res_id           (score_id),
    .list_we          (list_we),
    .list_sel         (list_wsel),
    .list_waddr       (list_waddr),
    .list_wdata       (list_wdata),
    .active           (inlier_active)
  );

  ransac_list_store u_list_store (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .we      (list_we),
    .sel     (list_wsel),
    .waddr   (list_waddr),
    .wdata   (list_wdata),
    .re0     (list_re0),
    .sel0    (list_sel0),
    .raddr0  (list_raddr0),
    .rvalid0 (list_rvalid0),
    .rdata0  (list_rdata0),
    .re1     (list_re1),
    .sel1    (list_sel1),
    .raddr1  (list_raddr1),
    .rvalid1 (list_rvalid1),
    .rdata1  (list_rdata1)
  );

  // ------------------------------------------------------------------
  // Pose output
  // ------------------------------------------------------------------

  ransac_pose_out u_pose_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .qw         (pose_qw),
    .qx         (pose_qx),
    .qy         (pose_qy),
    .qz         (pose_qz),
    .tx         (pose_tx),
    .ty         (pose_ty),
    .tz         (pose_tz),
    .inliers    (pose_inliers),
    .status     (pose_status),
    .pose_valid (out_valid),
    .pose_data  (pose_data),
    .pose_last  (pose_last),
    .pose_ready (pose_ready),
    .sent       (pose_sent),
    .sent_failed (pose_sent_failed),
    .sent_stopped (pose_sent_stopped)
  );

  // no beat is offered from the moment the core reset asserts
  assign pose_valid = out_valid & core_rst_n;

endmodule
