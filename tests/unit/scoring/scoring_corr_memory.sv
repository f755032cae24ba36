// ------------------------------------------------------------------
// scoring_corr_memory.sv
// Correspondence store port A model for the scoring benches
// ------------------------------------------------------------------

module scoring_corr_memory #(
  parameter int LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_req,
  input  logic        a_buf,
  input  logic [9:0]  a_index,
  output logic        a_rvalid,
  output logic [95:0] a_record
);

  logic [95:0] mem [2048];
  logic        valid_pipe [LATENCY];
  logic [95:0] data_pipe [LATENCY];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LATENCY; k++) begin
      if (!rst_n) begin
        valid_pipe[k] <= 1'b0;
      end else begin
        valid_pipe[k] <= (k == 0) ? a_req : valid_pipe[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_pipe[0] <= a_req ? mem[{a_buf, a_index}] : 'x;
    for (int k = 1; k < LATENCY; k++) begin
      data_pipe[k] <= data_pipe[k-1];
    end
  end

  assign a_rvalid = valid_pipe[LATENCY-1];
  assign a_record = valid_pipe[LATENCY-1] ? data_pipe[LATENCY-1] : 'x;

endmodule
