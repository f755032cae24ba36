// ------------------------------------------------------------------
// scan_tb.sv
// Scan shift through every chain of the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS  = 12;
  localparam int MAX_LEN = 2048;
  localparam int CYCLES  = MAX_LEN + 256;

  logic              clk       = 1'b0;
  logic              pclk      = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;
  logic              corr_ready;
  logic              pose_valid;
  logic              pose_last;
  logic [63:0]       pose_data;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              irq;

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  int                length   [CHAINS];
  int                errors   = 0;

  prestatyn_ransac dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .corr_valid  (1'b0),
    .corr_ready  (corr_ready),
    .corr_data   (80'h0),
    .corr_last   (1'b0),
    .pose_valid  (pose_valid),
    .pose_ready  (1'b0),
    .pose_data   (pose_data),
    .pose_last   (pose_last),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // shift clock at 100 MHz
  always #5 clk = ~clk;

  // the delay at which a chain's output repeats its input, or its complement
  function automatic int chain_length(input int chain);
    for (int delay = 1; delay < MAX_LEN; delay++) begin
      bit same = 1'b1;
      bit inverse = 1'b1;
      for (int t = delay + 8; t < CYCLES; t++) begin
        if (received[t][chain] !== sent[t - delay][chain]) begin
          same = 1'b0;
        end
        if (received[t][chain] !== ~sent[t - delay][chain]) begin
          inverse = 1'b0;
        end
        if (!same && !inverse) begin
          break;
        end
      end
      if (same || inverse) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int shortest;
    int longest;
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = CHAINS'($urandom);
      sent[t] = scan_in;
      @(posedge clk);
      #1;
      received[t] = scan_out;
    end

    shortest = MAX_LEN;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_length(chain);
      if (length[chain] > 0) begin
        length[chain]++;
      end
      $display("chain %0d length %0d", chain, length[chain]);
      if (length[chain] < 0) begin
        $error("chain %0d does not shift", chain);
        errors++;
      end else begin
        shortest = (length[chain] < shortest) ? length[chain] : shortest;
        longest  = (length[chain] > longest) ? length[chain] : longest;
      end
    end
    if (errors == 0 && longest * 10 > shortest * 11) begin
      $error("chains unbalanced: %0d to %0d flops", shortest, longest);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d to %0d flops", CHAINS, shortest, longest);
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
