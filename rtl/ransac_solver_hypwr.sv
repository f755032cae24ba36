// ------------------------------------------------------------------
// ransac_solver_hypwr.sv
// Solver hypothesis record assembly and write
// ------------------------------------------------------------------

module ransac_solver_hypwr
  import ransac_pkg::*;
  import ransac_solver_map_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // end of a p3p block
  input  logic                 trigger,
  input  logic [1:0]           count,
  input  logic [HYP_BITS-1:0]  hyp_first,
  input  logic [HYP_BITS-1:0]  hyp_second,
  input  logic [39:0]          quad_first,
  input  logic [39:0]          quad_second,
  input  logic [31:0]          regs [NUM_REGS],

  output logic                 busy,
  output logic                 done,
  output logic                 hyp_we,
  output logic [HYP_BITS-1:0]  hyp_waddr,
  output logic [255:0]         hyp_wdata
);

  localparam int BANK = NUM_REGS / 2;

  logic [3:0]           stage;
  logic [1:0]           held_count;
  logic [HYP_BITS-1:0]  held_hyp [2];
  logic [39:0]          held_quad [2];

  function automatic logic [255:0] record(input logic [31:0] file [NUM_REGS], input int bank,
                                          input logic [39:0] quad);
    logic [255:0] value;
    value = '0;
    value[15:0]    = file[bank + P3P_R00][15:0];
    value[31:16]   = file[bank + P3P_R01][15:0];
    value[47:32]   = file[bank + P3P_R02][15:0];
    value[63:48]   = file[bank + P3P_R10][15:0];
    value[79:64]   = file[bank + P3P_R11][15:0];
    value[95:80]   = file[bank + P3P_R12][15:0];
    value[111:96]  = file[bank + P3P_R20][15:0];
    value[127:112] = file[bank + P3P_R21][15:0];
    value[143:128] = file[bank + P3P_R22][15:0];
    value[161:144] = file[bank + P3P_TX][17:0];
    value[179:162] = file[bank + P3P_TY][17:0];
    value[197:180] = file[bank + P3P_TZ][17:0];
    value[237:198] = quad;
    value[253:238] = file[bank + P3P_RESIDUAL][15:0];
    value[HYP_VALID_BIT] = file[bank + P3P_VALID][0];
    return value;
  endfunction

  // the second context writes its last results one cycle after the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage  <= '0;
      hyp_we <= 1'b0;
      done   <= 1'b0;
    end else begin
      stage  <= {stage[2:0], trigger};
      hyp_we <= 1'b0;
      done   <= 1'b0;
      if (stage[2]) begin
        hyp_we    <= 1'b1;
        done      <= 1'b1;
        hyp_waddr <= held_hyp[0];
        hyp_wdata <= record(regs, 0, held_quad[0]);
      end
      if (stage[3] && held_count == 2'd2) begin
        hyp_we    <= 1'b1;
        done      <= 1'b1;
        hyp_waddr <= held_hyp[1];
        hyp_wdata <= record(regs, BANK, held_quad[1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      held_count   <= count;
      held_hyp[0]  <= hyp_first;
      held_hyp[1]  <= hyp_second;
      held_quad[0] <= quad_first;
      held_quad[1] <= quad_second;
    end
  end

  // The write enable counts as busy, so that the gated clock gives it the
  // edge that clears it.
  assign busy = |stage || hyp_we;

endmodule
