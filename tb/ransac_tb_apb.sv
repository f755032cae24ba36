// ------------------------------------------------------------------
// ransac_tb_apb.sv
// APB master for the testbench
// ------------------------------------------------------------------

module ransac_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 400;

  int unsigned accesses   = 0;
  int unsigned wait_max   = 0;
  logic        busy       = 1'b0;
  int unsigned start_cycle;
  real         start_ns;
  real         end_ns;
  int unsigned cycle      = 0;

  always @(posedge pclk) begin
    cycle <= cycle + 1;
  end

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
  end

  // One transfer, setup phase on the next pclk edge. The transfer is dropped
  // when presetn falls, as the master shares the reset.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                        output bit done, output bit timed_out);
    int unsigned waited;
    rdata     = 'x;
    err       = 1'b0;
    done      = 1'b0;
    timed_out = 1'b0;
    @(posedge pclk);
    busy        = 1'b1;
    start_cycle = cycle;
    start_ns    = $realtime;
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= write ? wdata : $urandom;
    pstrb   <= write ? strb : 4'b0000;

    // access phase
    @(posedge pclk);
    if (presetn) begin
      penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          break;
        end
        if (pready) begin
          end_ns = $realtime;
          rdata = prdata;
          err   = pslverr;
          done  = 1'b1;
          break;
        end
        waited++;
        if (waited > TIMEOUT_CYCLES) begin
          timed_out = 1'b1;
          break;
        end
      end
      if (waited > wait_max && done) begin
        wait_max = waited;
      end
    end

    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
    busy     = 1'b0;
    if (done) begin
      accesses++;
    end
  endtask

endmodule
