// ------------------------------------------------------------------
// wrappers_tb.sv
// Reset synchronizer, clock gate and clock mux testbench
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module wrappers_tb;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $error("%0t ps: %s", $time, message);
    end
  endtask

  // ------------------------------------------------------------------
  // clocks and design
  // ------------------------------------------------------------------

  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic arst_n    = 1'b0;
  logic test_mode = 1'b0;
  logic en        = 1'b0;
  logic scan_en   = 1'b0;
  logic rst_n;
  logic gclk;
  logic clk_out;

  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  initial begin
    #1300;
    forever begin
      #2500 pclk = 1'b1;
      #2500 pclk = 1'b0;
    end
  end

  ransac_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  ransac_clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  ransac_clock_mux u_clock_mux (
    .pclk      (pclk),
    .clk       (clk),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

  // ------------------------------------------------------------------
  // edge counters
  // ------------------------------------------------------------------

  int gated_edges = 0;
  int mux_edges   = 0;
  int clk_edges   = 0;
  int pclk_edges  = 0;

  always @(posedge gclk) gated_edges = gated_edges + 1;
  always @(posedge clk_out) mux_edges = mux_edges + 1;
  always @(posedge clk) clk_edges = clk_edges + 1;
  always @(posedge pclk) pclk_edges = pclk_edges + 1;

  task automatic count_gated(input int cycles, output int edges);
    int start;
    @(negedge clk);
    start = gated_edges;
    repeat (cycles) @(negedge clk);
    edges = gated_edges - start;
  endtask

  // ------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------

  initial begin
    int edges;
    int start_mux;
    int start_clk;
    int start_pclk;

    // reset synchronizer: asserts at once, releases on the second edge
    #20000;
    check(rst_n == 1'b0, "reset synchronizer output high during reset");
    @(negedge clk);
    #100;
    arst_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n == 1'b0, "reset released on the first edge");
    @(posedge clk);
    #1;
    check(rst_n == 1'b1, "reset not released on the second edge");
    repeat (3) @(posedge clk);
    #300;
    arst_n = 1'b0;
    #1;
    check(rst_n == 1'b0, "reset not asserted without a clock edge");
    #200;
    arst_n = 1'b1;
    #1;
    check(rst_n == 1'b0, "reset released without a clock edge");
    repeat (3) @(posedge clk);
    #1;
    check(rst_n == 1'b1, "reset not released after three edges");

    // test mode passes the pin through
    test_mode = 1'b1;
    #1;
    check(rst_n == 1'b1, "test mode output differs from the pin");
    arst_n = 1'b0;
    #1;
    check(rst_n == 1'b0, "test mode output differs from the pin");
    arst_n = 1'b1;
    #1;
    check(rst_n == 1'b1, "test mode output differs from the pin");
    test_mode = 1'b0;

    // clock gate: closed, open, held open in reset, opened by scan_en
    repeat (4) @(posedge clk);
    en = 1'b0;
    count_gated(10, edges);
    check(edges == 0, $sformatf("closed gate passed %0d edges", edges));
    en = 1'b1;
    count_gated(10, edges);
    check(edges == 10, $sformatf("open gate passed %0d of 10 edges", edges));
    en = 1'b0;
    arst_n = 1'b0;
    count_gated(10, edges);
    check(edges == 10, $sformatf("gate in reset passed %0d of 10 edges", edges));
    arst_n = 1'b1;
    repeat (4) @(posedge clk);
    count_gated(10, edges);
    check(edges == 0, $sformatf("closed gate after reset passed %0d edges", edges));
    scan_en = 1'b1;
    count_gated(10, edges);
    check(edges == 10, $sformatf("gate with scan_en passed %0d of 10 edges", edges));
    scan_en = 1'b0;

    // clock mux: pclk in function, clk in test mode
    @(negedge pclk);
    start_mux  = mux_edges;
    start_pclk = pclk_edges;
    #100000;
    check(mux_edges - start_mux == pclk_edges - start_pclk && pclk_edges > start_pclk,
          "mux output does not follow pclk in function mode");
    check(clk_out == pclk, "mux output differs from pclk");
    test_mode = 1'b1;
    @(negedge clk);
    start_mux = mux_edges;
    start_clk = clk_edges;
    #100000;
    check(mux_edges - start_mux == clk_edges - start_clk && clk_edges > start_clk,
          "mux output does not follow clk in test mode");
    check(clk_out == clk, "mux output differs from clk");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("WRAPPERS PASS");
    end else begin
      $display("WRAPPERS FAIL");
    end
    $finish;
  end

endmodule
