// ------------------------------------------------------------------
// ransac_sram_256x32.sv
// Single-port 256x32 SRAM macro wrapper
// ------------------------------------------------------------------

module ransac_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // rdata holds the word read on the previous edge with ce high and we
  // low, and is unknown otherwise, so the reader must capture it in a
  // register in exactly that cycle.
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
