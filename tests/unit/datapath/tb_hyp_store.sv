// ------------------------------------------------------------------
// tb_hyp_store.sv
// Hypothesis store testbench with random traffic
// ------------------------------------------------------------------

module tb_hyp_store;

  import ransac_pkg::*;

  localparam int LATENCY_0 = 4;
  localparam int LATENCY_1 = 2;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                we = 1'b0;
  logic [HYP_BITS-1:0] waddr = '0;
  logic [255:0]        wdata = '0;
  logic                re0 = 1'b0;
  logic [HYP_BITS-1:0] raddr0 = '0;
  logic                rvalid0;
  logic [255:0]        rdata0;
  logic                re1 = 1'b0;
  logic [HYP_BITS-1:0] raddr1 = '0;
  logic                rvalid1;
  logic [255:0]        rdata1;

  ransac_hyp_store dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  initial begin : watchdog
    #5ms;
    fail("watchdog");
    $display("FAIL tb_hyp_store");
    $finish;
  end

  // ================================================================
  // Reference
  // ================================================================

  logic [255:0] reference [NUM_HYP];

  typedef struct {
    int           due;
    logic [255:0] data;
  } expected_t;

  expected_t expect0 [$];
  expected_t expect1 [$];
  bit        re0_last = 1'b0;
  bit        conflict = 1'b0;

  task automatic check_port(input int port, input logic valid, input logic [255:0] data,
                            ref expected_t queue [$]);
    if (valid) begin
      checks++;
      if (queue.size() == 0) begin
        fail($sformatf("unexpected rvalid%0d", port));
      end else begin
        expected_t entry;
        entry = queue.pop_front();
        if (entry.due != cycle)
          fail($sformatf("port %0d data at cycle %0d, expected %0d", port, cycle, entry.due));
        if (data !== entry.data)
          fail($sformatf("port %0d %h, expected %h", port, data, entry.data));
      end
    end else if (queue.size() != 0 && queue[0].due <= cycle) begin
      fail($sformatf("port %0d read missing", port));
      void'(queue.pop_front());
    end
  endtask

  // Port 0 reaches the macro one cycle late, so in the cycle after a
  // port 0 request the write and port 1 lose. The traffic avoids that
  // except in the one directed case.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      check_port(0, rvalid0, rdata0, expect0);
      check_port(1, rvalid1, rdata1, expect1);
      if (re0_last && (we || re1) && !conflict)
        fail("traffic broke its own rule");
      if (!re0_last) begin
        if (we)
          reference[waddr] = wdata;
        else if (re1)
          expect1.push_back('{cycle + LATENCY_1, reference[raddr1]});
      end
      if (re0)
        expect0.push_back('{cycle + LATENCY_0, reference[raddr0]});
      re0_last = re0;
    end
  end

  // ================================================================
  // Traffic
  // ================================================================

  task automatic random_word(output logic [255:0] value);
    for (int part = 0; part < 8; part++)
      value[32*part +: 32] = $urandom();
  endtask

  task automatic idle();
    we  = 1'b0;
    re0 = 1'b0;
    re1 = 1'b0;
  endtask

  initial begin
    logic [HYP_BITS-1:0] victim;

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // fill
    for (int hyp = 0; hyp < NUM_HYP; hyp++) begin
      we    = 1'b1;
      waddr = HYP_BITS'(hyp);
      random_word(wdata);
      @(posedge clk);
      #1;
    end
    idle();

    // random traffic in phases with different mixes
    for (int phase = 0; phase < 8; phase++) begin
      int write_rate;
      int read0_rate;
      int read1_rate;
      write_rate = $urandom_range(0, 60);
      read0_rate = $urandom_range(0, 60);
      read1_rate = $urandom_range(0, 60);
      for (int step = 0; step < 3000; step++) begin
        bit blocked;
        blocked = re0;
        idle();
        if ($urandom_range(0, 99) < read0_rate) begin
          re0    = 1'b1;
          raddr0 = HYP_BITS'($urandom);
        end
        if (!blocked) begin
          if ($urandom_range(0, 99) < write_rate) begin
            we    = 1'b1;
            waddr = HYP_BITS'($urandom);
            random_word(wdata);
          end else if ($urandom_range(0, 99) < read1_rate) begin
            re1    = 1'b1;
            raddr1 = HYP_BITS'($urandom);
          end
        end
        @(posedge clk);
        #1;
      end
      idle();
      repeat (8) @(posedge clk);
      #1;
    end

    // port 0 wins over a write and a port 1 read behind it, which are lost
    victim   = HYP_BITS'(5);
    conflict = 1'b1;
    re0      = 1'b1;
    raddr0   = HYP_BITS'(9);
    @(posedge clk);
    #1;
    re0    = 1'b0;
    we     = 1'b1;
    waddr  = victim;
    random_word(wdata);
    re1    = 1'b1;
    raddr1 = HYP_BITS'(3);
    @(posedge clk);
    #1;
    idle();
    conflict = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    re1    = 1'b1;
    raddr1 = victim;
    @(posedge clk);
    #1;
    idle();
    repeat (6) @(posedge clk);
    #1;

    if (expect0.size() != 0 || expect1.size() != 0)
      fail("reads still outstanding");
    $display("tb_hyp_store: %0d cycles, %0d checks, %0d errors", cycle, checks, errors);
    if (errors == 0)
      $display("PASS tb_hyp_store");
    else
      $display("FAIL tb_hyp_store");
    $finish;
  end

endmodule
