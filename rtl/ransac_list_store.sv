// ------------------------------------------------------------------
// ransac_list_store.sv
// Two inlier lists in 256x32 macros
// ------------------------------------------------------------------

module ransac_list_store (
  input  logic        clk,
  input  logic        rst_n,

  // inlier pass write
  input  logic        we,
  input  logic        sel,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,

  // read port 0, solver
  input  logic        re0,
  input  logic        sel0,
  input  logic [7:0]  raddr0,
  output logic        rvalid0,
  output logic [31:0] rdata0,

  // read port 1, register window
  input  logic        re1,
  input  logic        sel1,
  input  logic [7:0]  raddr1,
  output logic        rvalid1,
  output logic [31:0] rdata1
);

  // request register, macro, capture, when no write is in the way
  localparam int LIST_RD_LAT = 3;

  // ================================================================
  // Request registers
  // ================================================================

  logic        write_q;
  logic        write_sel_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        pending0;
  logic        pending_sel0;
  logic [7:0]  pending_addr0;
  logic        pending1;
  logic        pending_sel1;
  logic [7:0]  pending_addr1;
  logic        serve0;
  logic        serve1;

  // A pending read stays until its macro is free, and a new request
  // from the same port replaces it, so a reader that can meet a write
  // waits for rvalid before it asks again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q  <= 1'b0;
      pending0 <= 1'b0;
      pending1 <= 1'b0;
    end else begin
      write_q  <= we;
      pending0 <= re0 || (pending0 && !serve0);
      pending1 <= re1 || (pending1 && !serve1);
    end
  end

  always_ff @(posedge clk) begin
    if (we) begin
      write_sel_q  <= sel;
      write_addr_q <= waddr;
      write_data_q <= wdata;
    end
    if (re0) begin
      pending_sel0  <= sel0;
      pending_addr0 <= raddr0;
    end
    if (re1) begin
      pending_sel1  <= sel1;
      pending_addr1 <= raddr1;
    end
  end

  // ================================================================
  // Arbitration
  // ================================================================

  // write, then port 0, then port 1, for each list
  logic [1:0] write_hit;
  logic [1:0] read0_hit;
  logic [1:0] read1_hit;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      write_hit[list] = write_q && write_sel_q == 1'(list);
      read0_hit[list] = pending0 && pending_sel0 == 1'(list) && !write_hit[list];
      read1_hit[list] = pending1 && pending_sel1 == 1'(list) && !write_hit[list] && !read0_hit[list];
    end
  end

  assign serve0 = |read0_hit;
  assign serve1 = |read1_hit;

  // ================================================================
  // Macros
  // ================================================================

  logic [31:0] macro_rdata [2];

  for (genvar list = 0; list < 2; list++) begin : g_list
    logic [7:0] word;

    always_comb begin
      if (write_hit[list])
        word = write_addr_q;
      else if (read0_hit[list])
        word = pending_addr0;
      else
        word = pending_addr1;
    end

    ransac_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (write_hit[list] || read0_hit[list] || read1_hit[list]),
      .we    (write_hit[list]),
      .addr  (word),
      .wdata (write_data_q),
      .rdata (macro_rdata[list])
    );
  end

  // ================================================================
  // Capture
  // ================================================================

  logic serve0_q;
  logic serve1_q;
  logic sel0_q;
  logic sel1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve0_q <= 1'b0;
      serve1_q <= 1'b0;
      rvalid0  <= 1'b0;
      rvalid1  <= 1'b0;
    end else begin
      serve0_q <= serve0;
      serve1_q <= serve1;
      rvalid0  <= serve0_q;
      rvalid1  <= serve1_q;
    end
  end

  always_ff @(posedge clk) begin
    sel0_q <= pending_sel0;
    sel1_q <= pending_sel1;
    if (serve0_q)
      rdata0 <= macro_rdata[sel0_q];
    if (serve1_q)
      rdata1 <= macro_rdata[sel1_q];
  end

endmodule
