// ------------------------------------------------------------------
// ransac_solver_regfile.sv
// Solver scratch registers, three reads and one write
// ------------------------------------------------------------------

module ransac_solver_regfile
  import ransac_solver_map_pkg::*;
(
  input  logic                clk,

  input  logic                we,
  input  logic [REG_BITS-1:0] waddr,
  input  logic [31:0]         wdata,

  input  logic [REG_BITS-1:0] raddr_a,
  input  logic [REG_BITS-1:0] raddr_b,
  input  logic [REG_BITS-1:0] raddr_c,
  output logic [31:0]         rdata_a,
  output logic [31:0]         rdata_b,
  output logic [31:0]         rdata_c,

  output logic [31:0]         regs [NUM_REGS]
);

  logic [31:0] file [NUM_REGS];

  always_ff @(posedge clk) begin
    if (we) begin
      file[waddr] <= wdata;
    end
  end

  assign rdata_a = file[raddr_a];
  assign rdata_b = file[raddr_b];
  assign rdata_c = file[raddr_c];
  assign regs    = file;

endmodule
