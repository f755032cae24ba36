// ------------------------------------------------------------------
// tb_list_store.sv
// Inlier list store testbench with random traffic
// ------------------------------------------------------------------

module tb_list_store;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        we = 1'b0;
  logic        sel = 1'b0;
  logic [7:0]  waddr = '0;
  logic [31:0] wdata = '0;
  logic        re0 = 1'b0;
  logic        sel0 = 1'b0;
  logic [7:0]  raddr0 = '0;
  logic        rvalid0;
  logic [31:0] rdata0;
  logic        re1 = 1'b0;
  logic        sel1 = 1'b0;
  logic [7:0]  raddr1 = '0;
  logic        rvalid1;
  logic [31:0] rdata1;

  ransac_list_store dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int stalls = 0;
  int longest = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  initial begin : watchdog
    #5ms;
    fail("watchdog");
    $display("FAIL tb_list_store");
    $finish;
  end

  // ================================================================
  // Reference
  // ================================================================

  // The reference follows the stated rules: a write reaches its list in
  // the cycle after the request, a read waits in its port until no write
  // (and for port 1 no port 0 read) uses that list, and its data arrives
  // two cycles after it is served.
  logic [31:0] reference [2][256];

  typedef struct {
    int          due;
    int          asked;
    logic [31:0] data;
  } expected_t;

  expected_t expect0 [$];
  expected_t expect1 [$];

  bit        write_q = 1'b0;
  bit        write_sel_q;
  bit [7:0]  write_addr_q;
  bit [31:0] write_data_q;
  bit        pending [2];
  bit        pending_sel [2];
  bit [7:0]  pending_addr [2];
  int        pending_asked [2];

  task automatic check_port(input int port, input logic valid, input logic [31:0] data,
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
        if (cycle - entry.asked < LATENCY)
          fail($sformatf("port %0d answered in %0d cycles", port, cycle - entry.asked));
        if (cycle - entry.asked > longest)
          longest = cycle - entry.asked;
        if (cycle - entry.asked > LATENCY)
          stalls++;
      end
    end else if (queue.size() != 0 && queue[0].due <= cycle) begin
      fail($sformatf("port %0d read missing", port));
      void'(queue.pop_front());
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      bit served [2];
      check_port(0, rvalid0, rdata0, expect0);
      check_port(1, rvalid1, rdata1, expect1);

      // the cycle that ends at this edge
      served[0] = pending[0] && !(write_q && write_sel_q == pending_sel[0]);
      served[1] = pending[1] && !(write_q && write_sel_q == pending_sel[1]) &&
                  !(served[0] && pending_sel[0] == pending_sel[1]);
      if (served[0])
        expect0.push_back('{cycle + 2, pending_asked[0], reference[pending_sel[0]][pending_addr[0]]});
      if (served[1])
        expect1.push_back('{cycle + 2, pending_asked[1], reference[pending_sel[1]][pending_addr[1]]});
      if (write_q)
        reference[write_sel_q][write_addr_q] = write_data_q;

      // requests at this edge
      for (int port = 0; port < 2; port++)
        if (served[port])
          pending[port] = 1'b0;
      if (re0) begin
        pending[0]       = 1'b1;
        pending_sel[0]   = sel0;
        pending_addr[0]  = raddr0;
        pending_asked[0] = cycle;
      end
      if (re1) begin
        pending[1]       = 1'b1;
        pending_sel[1]   = sel1;
        pending_addr[1]  = raddr1;
        pending_asked[1] = cycle;
      end
      write_q      = we;
      write_sel_q  = sel;
      write_addr_q = waddr;
      write_data_q = wdata;
    end
  end

  // ================================================================
  // Traffic
  // ================================================================

  int  write_rate = 0;
  int  read_rate = 0;
  bit  burst = 1'b0;
  bit  running = 1'b0;
  bit  outstanding [2];

  task automatic writer();
    forever begin
      @(posedge clk);
      #1;
      we = 1'b0;
      if (running && $urandom_range(0, 99) < write_rate) begin
        we    = 1'b1;
        sel   = 1'($urandom);
        waddr = 8'($urandom);
        wdata = $urandom();
      end
    end
  endtask

  // each reader waits for its data before it asks again, except the
  // solver's bursts while nothing writes
  task automatic readers();
    outstanding[0] = 1'b0;
    outstanding[1] = 1'b0;
    forever begin
      @(posedge clk);
      #1;
      if (rvalid0)
        outstanding[0] = 1'b0;
      if (rvalid1)
        outstanding[1] = 1'b0;
      re0 = 1'b0;
      re1 = 1'b0;
      if (running && (burst || !outstanding[0]) && $urandom_range(0, 99) < read_rate) begin
        re0    = 1'b1;
        sel0   = 1'($urandom);
        raddr0 = 8'($urandom);
        outstanding[0] = 1'b1;
      end
      if (running && !outstanding[1] && $urandom_range(0, 99) < read_rate) begin
        re1    = 1'b1;
        sel1   = 1'($urandom);
        raddr1 = 8'($urandom);
        outstanding[1] = 1'b1;
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // fill both lists
    for (int entry = 0; entry < 512; entry++) begin
      we    = 1'b1;
      sel   = 1'(entry / 256);
      waddr = 8'(entry);
      wdata = $urandom();
      @(posedge clk);
      #1;
    end
    we = 1'b0;
    repeat (4) @(posedge clk);
    fork
      writer();
      readers();
    join_none

    for (int phase = 0; phase < 12; phase++) begin
      burst      = phase % 3 == 2;
      write_rate = burst ? 0 : $urandom_range(10, 90);
      read_rate  = $urandom_range(20, 100);
      running    = 1'b1;
      repeat (2000) @(posedge clk);
      running = 1'b0;
      repeat (20) @(posedge clk);
    end

    #1;
    if (expect0.size() != 0 || expect1.size() != 0)
      fail("reads still outstanding");
    if (stalls == 0)
      fail("no read was ever stalled");
    $display("tb_list_store: %0d cycles, %0d stalled reads, longest %0d cycles, %0d checks, %0d errors",
             cycle, stalls, longest, checks, errors);
    if (errors == 0)
      $display("PASS tb_list_store");
    else
      $display("FAIL tb_list_store");
    $finish;
  end

endmodule
