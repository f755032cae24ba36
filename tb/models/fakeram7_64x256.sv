// ------------------------------------------------------------------
// fakeram7_64x256.sv
// Simulation model of the kit's fakeram7_64x256 macro
// ------------------------------------------------------------------

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  logic         last_we;
  logic [5:0]   last_addr;
  logic [255:0] last_data;

  // The kit's own model ORs new data into the word. This one writes it
  // plainly, and leaves rd_out unknown after every edge that is not a
  // read, so a reader that samples it late sees X (random under a
  // two-state simulator).
  // A write that repeats the previous edge's write to the same word with
  // the same data changes nothing and only costs power: it points to a
  // write enable held past its cycle.
  always_ff @(posedge clk) begin
    last_we <= ce_in === 1'b1 && we_in === 1'b1;
    last_addr <= addr_in;
    last_data <= wd_in;
    if (ce_in === 1'b1 && we_in === 1'b1 && last_we && addr_in === last_addr && wd_in === last_data)
      $error("fakeram7_64x256: word %0d written again with the same data on consecutive edges", addr_in);
  end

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
      for (int word = 0; word < 64; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
