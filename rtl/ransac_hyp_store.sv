// ------------------------------------------------------------------
// ransac_hyp_store.sv
// Hypothesis records in two 64x256 macros
// ------------------------------------------------------------------

module ransac_hyp_store
  import ransac_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // solver write
  input  logic                we,
  input  logic [HYP_BITS-1:0] waddr,
  input  logic [255:0]        wdata,

  // read port 0, scoring
  input  logic                re0,
  input  logic [HYP_BITS-1:0] raddr0,
  output logic                rvalid0,
  output logic [255:0]        rdata0,

  // read port 1, solver
  input  logic                re1,
  input  logic [HYP_BITS-1:0] raddr1,
  output logic                rvalid1,
  output logic [255:0]        rdata1
);

  // port 0: request register, macro, capture, port register
  // port 1: macro, capture
  localparam int HYP_RD_LAT_0 = 4;
  localparam int HYP_RD_LAT_1 = 2;

  // ================================================================
  // Arbitration
  // ================================================================

  // stage k of a port is high k cycles after its request
  logic [HYP_RD_LAT_0:1] port0_stage;
  logic [HYP_RD_LAT_1:1] port1_stage;
  logic                  re0_q;
  logic [HYP_BITS-1:0]   raddr0_q;

  assign re0_q = port0_stage[1];

  always_ff @(posedge clk) begin
    if (re0)
      raddr0_q <= raddr0;
  end

  // One access per cycle. Port 0 wins, then the write, then port 1, and
  // the loser is dropped because the phases never overlap.
  logic                grant_write;
  logic                grant_re1;
  logic                access;
  logic [HYP_BITS-1:0] address;
  logic [5:0]          word;

  assign grant_write = we && !re0_q;
  assign grant_re1   = re1 && !re0_q && !we;
  assign access      = re0_q || we || re1;

  always_comb begin
    if (re0_q)
      address = raddr0_q;
    else if (we)
      address = waddr;
    else
      address = raddr1;
  end

  // record h in macro h[0], word h[HYP_BITS-1:1]
  assign word = 6'(address[HYP_BITS-1:1]);

  // ================================================================
  // Macros
  // ================================================================

  logic [255:0] macro_rdata [2];

  for (genvar half = 0; half < 2; half++) begin : g_macro
    logic select;

    assign select = access && address[0] == 1'(half);

    ransac_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (select),
      .we    (grant_write),
      .addr  (word),
      .wdata (wdata),
      .rdata (macro_rdata[half])
    );
  end

  // ================================================================
  // Read pipeline
  // ================================================================

  logic         read_q;
  logic         half_q;
  logic [255:0] capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q      <= 1'b0;
      port0_stage <= '0;
      port1_stage <= '0;
    end else begin
      read_q      <= access && !grant_write;
      port0_stage <= {port0_stage[HYP_RD_LAT_0-1:1], re0};
      port1_stage <= {port1_stage[HYP_RD_LAT_1-1:1], grant_re1};
    end
  end

  always_ff @(posedge clk) begin
    half_q <= address[0];
    if (read_q)
      capture <= macro_rdata[half_q];
    if (port0_stage[HYP_RD_LAT_0-1])
      rdata0 <= capture;
  end

  assign rvalid0 = port0_stage[HYP_RD_LAT_0];
  assign rvalid1 = port1_stage[HYP_RD_LAT_1];
  assign rdata1  = capture;

endmodule
