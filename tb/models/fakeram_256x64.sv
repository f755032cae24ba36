// ------------------------------------------------------------------
// fakeram_256x64.sv
// Simulation model of the kit's fakeram_256x64 macro
// ------------------------------------------------------------------

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // The kit's own model ORs new data into the word. This one writes it
  // plainly, and leaves rd_out unknown after every edge that is not a
  // read, so a reader that samples it late sees X (random under a
  // two-state simulator).
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      // unknown enable, write enable or address
      for (int word = 0; word < 256; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
