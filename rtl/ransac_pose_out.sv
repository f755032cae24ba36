// ------------------------------------------------------------------
// ransac_pose_out.sv
// Four-beat pose output on the south port
// ------------------------------------------------------------------

module ransac_pose_out
  import ransac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pose from the sequencer
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [31:0] qw,
  input  logic [31:0] qx,
  input  logic [31:0] qy,
  input  logic [31:0] qz,
  input  logic [31:0] tx,
  input  logic [31:0] ty,
  input  logic [31:0] tz,
  input  logic [15:0] inliers,
  input  logic [15:0] status,

  // south port
  output logic        pose_valid,
  output logic [63:0] pose_data,
  output logic        pose_last,
  input  logic        pose_ready,

  output logic        sent,
  output logic        sent_failed,
  output logic        sent_stopped
);

  // pose_data is beat 0 of a four-beat shift register
  logic [63:0] beat [4];
  logic        busy;
  logic        accept;
  logic        load;
  logic [1:0]  position;

  assign load   = load_valid && load_ready;
  assign accept = busy && pose_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      load_ready <= 1'b0;
      position   <= 2'd0;
      pose_last  <= 1'b0;
      sent       <= 1'b0;
      sent_failed <= 1'b0;
      sent_stopped <= 1'b0;
    end else begin
      sent <= accept && pose_last;
      // beat 0 holds the status word while the last beat is accepted
      sent_failed <= accept && pose_last
                   && (beat[0][48 + ST_NO_HYPOTHESIS] || beat[0][48 + ST_TOO_FEW]);
      sent_stopped <= accept && pose_last && beat[0][48 + ST_REFINE_STOPPED];
      if (load) begin
        busy       <= 1'b1;
        load_ready <= 1'b0;
        position   <= 2'd0;
        pose_last  <= 1'b0;
      end else if (accept) begin
        position   <= position + 2'd1;
        pose_last  <= position == 2'd2;
        busy       <= !pose_last;
        load_ready <= pose_last;
      end else if (!busy) begin
        load_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat[0] <= {qx, qw};
      beat[1] <= {qz, qy};
      beat[2] <= {ty, tx};
      beat[3] <= {status, inliers, tz};
    end else if (accept) begin
      beat[0] <= beat[1];
      beat[1] <= beat[2];
      beat[2] <= beat[3];
    end
  end

  assign pose_data = beat[0];

  // The reset input asserts asynchronously, so it also withdraws the
  // beat at once rather than on the next edge.
  assign pose_valid = busy && rst_n;

endmodule
