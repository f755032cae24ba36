// ------------------------------------------------------------------
// ransac_inlier.sv
// Inlier pass of the winner and list writes
// ------------------------------------------------------------------

module ransac_inlier
  import ransac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // problem sequencer
  input  logic                   inlier_start,
  input  logic                   inlier_list,
  input  logic [HYP_BITS-1:0]    winner,
  output logic                   inlier_done,
  output logic [COUNT_BITS-1:0]  inlier_total,
  output logic [8:0]             inlier_listed,

  // stream over all records to the scoring pipeline
  output logic                   inlier_cmd_valid,
  input  logic                   inlier_cmd_ready,
  output logic [HYP_BITS-1:0]    inlier_cmd_hyp,

  // pipeline results
  input  logic                   res_valid,
  input  logic                   res_inlier,
  input  logic                   res_last,
  input  logic [INDEX_BITS-1:0]  res_index,
  input  logic [15:0]            res_id,

  // inlier list store write port
  output logic                   list_we,
  output logic                   list_sel,
  output logic [7:0]             list_waddr,
  output logic [31:0]            list_wdata,

  output logic                   active
);

  logic                    running;
  logic                    list_full;

  assign list_full = (inlier_listed == 9'(LIST_ENTRIES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running          <= 1'b0;
      inlier_cmd_valid <= 1'b0;
      inlier_done      <= 1'b0;
      list_we          <= 1'b0;
      inlier_total     <= '0;
      inlier_listed    <= '0;
    end else begin
      inlier_done <= 1'b0;
      list_we     <= 1'b0;

      if (inlier_start && !running) begin
        running          <= 1'b1;
        inlier_cmd_valid <= 1'b1;
        inlier_total     <= '0;
        inlier_listed    <= '0;
      end

      if (inlier_cmd_valid && inlier_cmd_ready) begin
        inlier_cmd_valid <= 1'b0;
      end

      if (running && res_valid) begin
        if (res_inlier) begin
          inlier_total <= inlier_total + 1'b1;
          if (!list_full) begin
            list_we       <= 1'b1;
            inlier_listed <= inlier_listed + 1'b1;
          end
        end
        if (res_last) begin
          running     <= 1'b0;
          inlier_done <= 1'b1;
        end
      end
    end
  end

  // list entry: [9:0] index, [25:10] feature id
  always_ff @(posedge clk) begin
    if (inlier_start && !running) begin
      inlier_cmd_hyp <= winner;
      list_sel       <= inlier_list;
    end
    if (running && res_valid && res_inlier && !list_full) begin
      list_waddr <= inlier_listed[7:0];
      list_wdata <= {6'b0, res_id, res_index};
    end
  end

  assign active = running || inlier_done || list_we || inlier_start;

endmodule
