// ------------------------------------------------------------------
// ransac_score.sv
// Scoring pipeline, one pose and one record per cycle
// ------------------------------------------------------------------

module ransac_score
  import ransac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // problem, stable while a stream runs
  input  logic                   score_buf,
  input  logic [COUNT_BITS-1:0]  score_count,
  input  logic [15:0]            score_thresh,
  input  logic [17:0]            score_zmin,

  // round streams: ROUND_LENGTH records from round_cmd_first
  input  logic                   round_cmd_valid,
  output logic                   round_cmd_ready,
  input  logic [HYP_BITS-1:0]    round_cmd_hyp,
  input  logic [INDEX_BITS-1:0]  round_cmd_first,

  // inlier stream: records 0 .. score_count-1
  input  logic                   inlier_cmd_valid,
  output logic                   inlier_cmd_ready,
  input  logic [HYP_BITS-1:0]    inlier_cmd_hyp,

  // hypothesis store read port 0
  output logic                   hyp_re,
  output logic [HYP_BITS-1:0]    hyp_raddr,
  input  logic                   hyp_rvalid,
  input  logic [255:0]           hyp_rdata,

  // correspondence store port A
  output logic                   a_req,
  output logic                   a_buf,
  output logic [INDEX_BITS-1:0]  a_index,
  input  logic                   a_rvalid,
  input  logic [RECORD_BITS-1:0] a_record,

  // results in stream order
  output logic                   res_valid,
  output logic                   res_inlier,
  output logic                   res_last,
  output logic [INDEX_BITS-1:0]  res_index,
  output logic [15:0]            res_id,

  output logic                   active
);

  localparam int TAG_DEPTH = 8;
  localparam int TAG_BITS  = $clog2(TAG_DEPTH);

  // ------------------------------------------------------------------
  // Problem settings
  // ------------------------------------------------------------------
  // The settings are stable for a whole problem and come from the
  // sequencer at the far end of the block, so they are copied here first.
  logic [COUNT_BITS-1:0]   count;
  logic [15:0]             thresh;
  logic [17:0]             zmin_floor;

  always_ff @(posedge clk) begin
    count      <= score_count;
    thresh     <= score_thresh;
    zmin_floor <= (score_zmin == '0) ? 18'd1 : score_zmin;
    a_buf      <= score_buf;
  end

  // ------------------------------------------------------------------
  // Command slot and pose prefetch
  // ------------------------------------------------------------------
  logic                    slot_busy;
  logic                    slot_cmd;
  logic                    slot_wait;
  logic                    slot_pose;
  logic                    slot_round;
  logic [INDEX_BITS-1:0]   slot_first;
  logic signed [15:0]      slot_rot [9];
  logic signed [17:0]      slot_trans [3];

  logic                    accept_round;
  logic                    accept_inlier;
  logic                    accept;
  logic                    stream_go;
  logic                    pose_taken;

  assign accept_round  = round_cmd_valid && !slot_busy;
  assign accept_inlier = inlier_cmd_valid && !slot_busy && !round_cmd_valid;
  assign accept        = accept_round || accept_inlier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      slot_cmd  <= 1'b0;
      slot_wait <= 1'b0;
      slot_pose <= 1'b0;
      hyp_re    <= 1'b0;
    end else begin
      hyp_re <= accept;
      if (accept) begin
        slot_busy <= 1'b1;
        slot_cmd  <= 1'b1;
        slot_wait <= 1'b1;
      end
      if (stream_go) begin
        slot_cmd <= 1'b0;
      end
      if (slot_wait && hyp_rvalid) begin
        slot_wait <= 1'b0;
        slot_pose <= 1'b1;
      end
      if (pose_taken) begin
        slot_busy <= 1'b0;
        slot_pose <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_round <= accept_round;
      slot_first <= accept_round ? round_cmd_first : '0;
      hyp_raddr  <= accept_round ? round_cmd_hyp : inlier_cmd_hyp;
    end
    if (slot_wait && hyp_rvalid) begin
      for (int k = 0; k < 9; k++) begin
        slot_rot[k] <= hyp_rdata[HYP_R_LSB + 16*k +: 16];
      end
      for (int k = 0; k < 3; k++) begin
        slot_trans[k] <= hyp_rdata[HYP_T_LSB + 18*k +: 18];
      end
    end
  end

  assign round_cmd_ready  = !slot_busy;
  assign inlier_cmd_ready = !slot_busy;

  // The rounds and the inlier pass never overlap, so one ready serves both.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(round_cmd_valid && inlier_cmd_valid));
    end
  end

  // ------------------------------------------------------------------
  // Record requests
  // ------------------------------------------------------------------
  logic                    req_run;
  logic [INDEX_BITS-1:0]   req_index;
  logic [COUNT_BITS-1:0]   req_left;
  logic [COUNT_BITS-1:0]   slot_length;
  logic [INDEX_BITS-1:0]   issue_index;
  logic                    issue;
  logic                    issue_first;
  logic                    issue_last;
  logic [INDEX_BITS-1:0]   wrap_index;

  assign slot_length = slot_round ? COUNT_BITS'(ROUND_LENGTH) : count;
  assign stream_go   = slot_cmd && slot_pose && !req_run;
  assign issue       = stream_go || req_run;
  assign issue_first = stream_go;
  assign issue_index = stream_go ? slot_first : req_index;
  assign issue_last  = stream_go ? (slot_length == COUNT_BITS'(1)) : (req_left == COUNT_BITS'(1));
  assign wrap_index  = (COUNT_BITS'(issue_index) + 1'b1 == count) ? '0 : issue_index + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_run <= 1'b0;
      a_req   <= 1'b0;
    end else begin
      a_req <= issue;
      if (issue) begin
        req_run <= !issue_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_index   <= issue_index;
      req_index <= wrap_index;
      req_left  <= (stream_go ? slot_length : req_left) - 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Request tags, popped in order by the read data
  // ------------------------------------------------------------------
  logic [INDEX_BITS+1:0]   tag_mem [TAG_DEPTH];
  logic [TAG_BITS-1:0]     tag_wptr;
  logic [TAG_BITS-1:0]     tag_rptr;
  logic [TAG_BITS:0]       tag_fill;
  logic                    tag_first;
  logic                    tag_last;
  logic [INDEX_BITS-1:0]   tag_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_wptr <= '0;
      tag_rptr <= '0;
      tag_fill <= '0;
    end else begin
      if (issue) begin
        tag_wptr <= tag_wptr + 1'b1;
      end
      if (a_rvalid) begin
        tag_rptr <= tag_rptr + 1'b1;
      end
      tag_fill <= tag_fill + (TAG_BITS+1)'(issue) - (TAG_BITS+1)'(a_rvalid);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_mem[tag_wptr] <= {issue_first, issue_last, issue_index};
    end
  end

  assign {tag_first, tag_last, tag_index} = tag_mem[tag_rptr];

  // A store read latency above TAG_DEPTH - 1 would overrun the tags.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && !a_rvalid && tag_fill == (TAG_BITS+1)'(TAG_DEPTH)));
    end
  end

  // ------------------------------------------------------------------
  // Stage 0: record capture, rotation load
  // ------------------------------------------------------------------
  logic                    s0_valid;
  logic                    s0_first;
  logic                    s0_last;
  logic [INDEX_BITS-1:0]   s0_index;
  logic [15:0]             s0_id;
  logic signed [15:0]      s0_point [3];
  logic signed [15:0]      s0_u;
  logic signed [15:0]      s0_v;
  logic signed [15:0]      rot [9];
  logic signed [17:0]      trans [3];

  // The rotation changes with the first record of a stream and the
  // translation one cycle later, when that record reaches the adders.
  assign pose_taken = s0_valid && s0_first;

  always_ff @(posedge clk) begin
    if (a_rvalid) begin
      s0_first    <= tag_first;
      s0_last     <= tag_last;
      s0_index    <= tag_index;
      s0_point[0] <= a_record[15:0];
      s0_point[1] <= a_record[31:16];
      s0_point[2] <= a_record[47:32];
      s0_u        <= a_record[63:48];
      s0_v        <= a_record[79:64];
      s0_id       <= a_record[95:80];
    end
    if (a_rvalid && tag_first) begin
      for (int k = 0; k < 9; k++) begin
        rot[k] <= slot_rot[k];
      end
    end
    if (pose_taken) begin
      for (int k = 0; k < 3; k++) begin
        trans[k] <= slot_trans[k];
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: rotation products
  // ------------------------------------------------------------------
  logic                    s1_valid;
  logic                    s1_last;
  logic [INDEX_BITS-1:0]   s1_index;
  logic [15:0]             s1_id;
  logic signed [31:0]      s1_product [9];
  logic signed [15:0]      s1_u;
  logic signed [15:0]      s1_v;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      s1_product[k] <= rot[k] * s0_point[k % 3];
    end
    s1_last  <= s0_last;
    s1_index <= s0_index;
    s1_id    <= s0_id;
    s1_u     <= s0_u;
    s1_v     <= s0_v;
  end

  // ------------------------------------------------------------------
  // Stage 2: row sums with translation and rounding
  // ------------------------------------------------------------------
  logic                    s2_valid;
  logic                    s2_last;
  logic [INDEX_BITS-1:0]   s2_index;
  logic [15:0]             s2_id;
  logic signed [34:0]      s2_sum [3];
  logic signed [15:0]      s2_u;
  logic signed [15:0]      s2_v;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      s2_sum[i] <= 35'(s1_product[3*i]) + 35'(s1_product[3*i+1]) + 35'(s1_product[3*i+2])
                 + 35'($signed({trans[i], 14'h2000}));
    end
    s2_last  <= s1_last;
    s2_index <= s1_index;
    s2_id    <= s1_id;
    s2_u     <= s1_u;
    s2_v     <= s1_v;
  end

  // ------------------------------------------------------------------
  // Stage 3: camera point, 18-bit saturated
  // ------------------------------------------------------------------
  logic                    s3_valid;
  logic                    s3_last;
  logic [INDEX_BITS-1:0]   s3_index;
  logic [15:0]             s3_id;
  logic signed [17:0]      s3_camera [3];
  logic signed [15:0]      s3_u;
  logic signed [15:0]      s3_v;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (s2_sum[i][34:31] != {4{s2_sum[i][34]}}) begin
        s3_camera[i] <= s2_sum[i][34] ? 18'sh20000 : 18'sh1FFFF;
      end else begin
        s3_camera[i] <= s2_sum[i][31:14];
      end
    end
    s3_last  <= s2_last;
    s3_index <= s2_index;
    s3_id    <= s2_id;
    s3_u     <= s2_u;
    s3_v     <= s2_v;
  end

  // ------------------------------------------------------------------
  // Stage 4: image products, bound and depth test
  // ------------------------------------------------------------------
  logic                    s4_valid;
  logic                    s4_last;
  logic [INDEX_BITS-1:0]   s4_index;
  logic [15:0]             s4_id;
  logic signed [17:0]      s4_x;
  logic signed [17:0]      s4_y;
  logic signed [33:0]      s4_uz;
  logic signed [33:0]      s4_vz;
  logic [29:0]             s4_bound;
  logic                    s4_deep;

  always_ff @(posedge clk) begin
    s4_x     <= s3_camera[0];
    s4_y     <= s3_camera[1];
    s4_uz    <= s3_u * s3_camera[2];
    s4_vz    <= s3_v * s3_camera[2];
    s4_bound <= 30'((thresh * 33'(s3_camera[2][16:0])) >> 3);
    s4_deep  <= $signed({s3_camera[2][17], s3_camera[2]}) >= $signed({1'b0, zmin_floor});
    s4_last  <= s3_last;
    s4_index <= s3_index;
    s4_id    <= s3_id;
  end

  // ------------------------------------------------------------------
  // Stage 5: reprojection test
  // ------------------------------------------------------------------
  logic signed [35:0]      bound;
  logic signed [35:0]      x_scaled;
  logic signed [35:0]      y_scaled;
  logic                    x_fits;
  logic                    y_fits;

  assign bound    = $signed({6'b0, s4_bound});
  assign x_scaled = 36'($signed({s4_x, 13'b0}));
  assign y_scaled = 36'($signed({s4_y, 13'b0}));

  // |x*2^13 - u*z| <= b as two comparisons, with no absolute value
  assign x_fits = (bound + 36'(s4_uz) >= x_scaled) && (bound + x_scaled >= 36'(s4_uz));
  assign y_fits = (bound + 36'(s4_vz) >= y_scaled) && (bound + y_scaled >= 36'(s4_vz));

  always_ff @(posedge clk) begin
    res_inlier <= s4_deep && x_fits && y_fits;
    res_last   <= s4_last;
    res_index  <= s4_index;
    res_id     <= s4_id;
  end

  // ------------------------------------------------------------------
  // Valid bits
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid  <= 1'b0;
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      s0_valid  <= a_rvalid;
      s1_valid  <= s0_valid;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      res_valid <= s4_valid;
    end
  end

  // Commands arrive while the unit is idle, so their valid opens the clock.
  assign active = slot_busy || req_run || a_req || (tag_fill != '0)
               || s0_valid || s1_valid || s2_valid || s3_valid || s4_valid || res_valid
               || round_cmd_valid || inlier_cmd_valid;

endmodule
