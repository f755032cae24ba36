// ------------------------------------------------------------------
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        rst_n   = 1'b1;
  logic        presetn = 1'b1;
  logic        corr_ready;
  logic        pose_valid;
  logic        pose_last;
  logic [63:0] pose_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [11:0] scan_out;
  int          errors  = 0;

  prestatyn_ransac dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (12'h0),
    .scan_out    (scan_out)
  );

  always #0.5555 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // every control output must be known
  task automatic check_known(input string when);
    if ($isunknown({corr_ready, pose_valid, pose_last, apb_pready, apb_pslverr, irq})) begin
      $error("%s: control output unknown: corr_ready %b pose_valid %b pose_last %b apb_pready %b apb_pslverr %b irq %b",
             when, corr_ready, pose_valid, pose_last, apb_pready, apb_pslverr, irq);
      errors++;
    end
  endtask

  // both resets at the minimum length of 16 pclk cycles, from an unknown start
  initial begin
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #80.0;
    check_known("during reset");
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (200) begin
      @(posedge clk);
      #0.1;
      check_known("after reset");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
