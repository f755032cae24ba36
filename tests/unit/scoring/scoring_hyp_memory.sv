// ------------------------------------------------------------------
// scoring_hyp_memory.sv
// Hypothesis store read port 0 model for the scoring benches
// ------------------------------------------------------------------

module scoring_hyp_memory #(
  parameter int LATENCY  = 4,
  parameter int HYP_BITS = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                re,
  input  logic [HYP_BITS-1:0] raddr,
  output logic                rvalid,
  output logic [255:0]        rdata
);

  logic [255:0] mem [1 << HYP_BITS];
  logic         valid_pipe [LATENCY];
  logic [255:0] data_pipe [LATENCY];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LATENCY; k++) begin
      if (!rst_n) begin
        valid_pipe[k] <= 1'b0;
      end else begin
        valid_pipe[k] <= (k == 0) ? re : valid_pipe[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_pipe[0] <= re ? mem[raddr] : 'x;
    for (int k = 1; k < LATENCY; k++) begin
      data_pipe[k] <= data_pipe[k-1];
    end
  end

  assign rvalid = valid_pipe[LATENCY-1];
  assign rdata  = valid_pipe[LATENCY-1] ? data_pipe[LATENCY-1] : 'x;

endmodule
