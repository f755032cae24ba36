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
  // Stage 1: rotation products in two halves
  // ------------------------------------------------------------------
  // Each point coordinate is split at bit 8, so a product is two short
  // multiplies and the halves are summed apart in stage 2.
  logic                    s1_valid;
  logic                    s1_last;
  logic [INDEX_BITS-1:0]   s1_index;
  logic [15:0]             s1_id;
  logic signed [23:0]      s1_high [9];
  logic signed [23:0]      s1_low [9];
  logic signed [15:0]      s1_u;
  logic signed [15:0]      s1_v;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      s1_high[k] <= rot[k] * $signed(s0_point[k % 3][15:8]);
      s1_low[k]  <= rot[k] * $signed({1'b0, s0_point[k % 3][7:0]});
    end
    s1_last  <= s0_last;
    s1_index <= s0_index;
    s1_id    <= s0_id;
    s1_u     <= s0_u;
    s1_v     <= s0_v;
  end

  // ------------------------------------------------------------------
  // Stage 2: half sums with translation and rounding
  // ------------------------------------------------------------------
  // t 2^14 + 2^13 has no bits below 2^8, so it joins the high half.
  logic                    s2_valid;
  logic                    s2_last;
  logic [INDEX_BITS-1:0]   s2_index;
  logic [15:0]             s2_id;
  logic signed [25:0]      s2_high [3];
  logic signed [25:0]      s2_low [3];
  logic signed [15:0]      s2_u;
  logic signed [15:0]      s2_v;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      s2_high[i] <= 26'(s1_high[3*i]) + 26'(s1_high[3*i+1]) + 26'(s1_high[3*i+2])
                  + 26'($signed({trans[i], 6'h20}));
      s2_low[i]  <= 26'(s1_low[3*i]) + 26'(s1_low[3*i+1]) + 26'(s1_low[3*i+2]);
    end
    s2_last  <= s1_last;
    s2_index <= s1_index;
    s2_id    <= s1_id;
    s2_u     <= s1_u;
    s2_v     <= s1_v;
  end

  // ------------------------------------------------------------------
  // Stage 3: camera point, 18-bit saturated, and edge slopes
  // ------------------------------------------------------------------
  // With z' > 0, |d| <= (THRESH z') >> 3 holds exactly when
  // |8 d| <= THRESH z', so the bound needs no product of its own. The
  // slopes 8u + THRESH and THRESH - 8u (and those of v) turn the four
  // edges of the test into products with z' alone.
  logic                    s3_valid;
  logic                    s3_last;
  logic [INDEX_BITS-1:0]   s3_index;
  logic [15:0]             s3_id;
  logic signed [17:0]      s3_camera [3];
  logic signed [19:0]      s3_slope [4];
  logic signed [34:0]      acc [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      acc[i] = 35'($signed({s2_high[i], 8'b0})) + 35'(s2_low[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (acc[i][34:31] != {4{acc[i][34]}}) begin
        s3_camera[i] <= acc[i][34] ? 18'sh20000 : 18'sh1FFFF;
      end else begin
        s3_camera[i] <= acc[i][31:14];
      end
    end
    s3_slope[0] <= $signed({s2_u, 3'b0}) + $signed({4'b0, thresh});
    s3_slope[1] <= $signed({4'b0, thresh}) - $signed({s2_u, 3'b0});
    s3_slope[2] <= $signed({s2_v, 3'b0}) + $signed({4'b0, thresh});
    s3_slope[3] <= $signed({4'b0, thresh}) - $signed({s2_v, 3'b0});
    s3_last     <= s2_last;
    s3_index    <= s2_index;
    s3_id       <= s2_id;
  end

  // ------------------------------------------------------------------
  // Stage 4: edge products in two halves, depth test
  // ------------------------------------------------------------------
  // Edge k passes when slope[k] z' -+ x' 2^16 >= 0 (y' for k = 2, 3).
  // The slope is split at bit 10 and the offset joins the high half.
  // The low half keeps only its bits from 2^10 up, which cannot change
  // the sign of the sum.
  logic                    s4_valid;
  logic                    s4_last;
  logic [INDEX_BITS-1:0]   s4_index;
  logic [15:0]             s4_id;
  logic signed [27:0]      s4_high [4];
  logic signed [17:0]      s4_low [4];
  logic                    s4_deep;
  logic signed [18:0]      offset [4];
  logic signed [27:0]      high_product [4];
  logic signed [27:0]      low_product [4];

  assign offset[0] = -19'(s3_camera[0]);
  assign offset[1] = 19'(s3_camera[0]);
  assign offset[2] = -19'(s3_camera[1]);
  assign offset[3] = 19'(s3_camera[1]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      high_product[k] = $signed(s3_slope[k][19:10]) * s3_camera[2];
      low_product[k]  = $signed({1'b0, s3_slope[k][9:0]}) * s3_camera[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      s4_high[k] <= high_product[k] + 28'($signed({offset[k], 6'b0}));
      s4_low[k]  <= low_product[k][27:10];
    end
    s4_deep  <= $signed({s3_camera[2][17], s3_camera[2]}) >= $signed({1'b0, zmin_floor});
    s4_last  <= s3_last;
    s4_index <= s3_index;
    s4_id    <= s3_id;
  end

  // ------------------------------------------------------------------
  // Stage 5: reprojection test
  // ------------------------------------------------------------------
  logic signed [28:0]      edge_sum [4];
  logic [3:0]              edge_fits;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      edge_sum[k]  = 29'(s4_high[k]) + 29'(s4_low[k]);
      edge_fits[k] = !edge_sum[k][28];
    end
  end

  always_ff @(posedge clk) begin
    res_inlier <= s4_deep && (&edge_fits);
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
