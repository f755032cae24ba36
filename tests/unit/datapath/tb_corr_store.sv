// ------------------------------------------------------------------
// tb_corr_store.sv
// Correspondence store testbench with random traffic
// ------------------------------------------------------------------

module tb_corr_store;

  localparam int LATENCY_A = 4;
  localparam int LATENCY_B = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_en = 1'b0;
  logic        wr_buf = 1'b0;
  logic [9:0]  wr_index = '0;
  logic [95:0] wr_record = '0;
  logic        a_req = 1'b0;
  logic        a_buf = 1'b0;
  logic [9:0]  a_index = '0;
  logic        a_rvalid;
  logic [95:0] a_record;
  logic        b_req = 1'b0;
  logic        b_buf = 1'b0;
  logic [9:0]  b_index = '0;
  logic        b_gnt;
  logic        b_rvalid;
  logic [95:0] b_record;

  ransac_corr_store dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int grants_refused = 0;
  int both_reads = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  initial begin : watchdog
    #5ms;
    fail("watchdog");
    $display("FAIL tb_corr_store");
    $finish;
  end

  // ================================================================
  // Reference and expected reads
  // ================================================================

  logic [95:0] reference [2][1024];

  typedef struct {
    int          due;
    logic [95:0] record;
  } expected_t;

  expected_t expect_a [$];
  expected_t expect_b [$];

  // sampled at each edge, as the store sees it
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      checks++;
      if (b_gnt !== !(a_req && a_buf == b_buf))
        fail("b_gnt wrong");
      if (b_req && !b_gnt)
        grants_refused++;
      if (a_req && b_req && b_gnt)
        both_reads++;

      if (a_rvalid) begin
        checks++;
        if (expect_a.size() == 0) begin
          fail("unexpected a_rvalid");
        end else begin
          expected_t entry;
          entry = expect_a.pop_front();
          if (entry.due != cycle)
            fail($sformatf("port A data at cycle %0d, expected %0d", cycle, entry.due));
          if (a_record !== entry.record)
            fail($sformatf("port A %h, expected %h", a_record, entry.record));
        end
      end else if (expect_a.size() != 0 && expect_a[0].due <= cycle) begin
        fail("port A read missing");
        void'(expect_a.pop_front());
      end

      if (b_rvalid) begin
        checks++;
        if (expect_b.size() == 0) begin
          fail("unexpected b_rvalid");
        end else begin
          expected_t entry;
          entry = expect_b.pop_front();
          if (entry.due != cycle)
            fail($sformatf("port B data at cycle %0d, expected %0d", cycle, entry.due));
          if (b_record !== entry.record)
            fail($sformatf("port B %h, expected %h", b_record, entry.record));
        end
      end else if (expect_b.size() != 0 && expect_b[0].due <= cycle) begin
        fail("port B read missing");
        void'(expect_b.pop_front());
      end

      // requests, after the checks of this edge
      if (a_req)
        expect_a.push_back('{cycle + LATENCY_A, reference[a_buf][a_index]});
      if (b_req && b_gnt)
        expect_b.push_back('{cycle + LATENCY_B, reference[b_buf][b_index]});
      if (wr_en)
        reference[wr_buf][wr_index] = wr_record;
    end
  end

  // ================================================================
  // Traffic
  // ================================================================

  // which buffer the load unit fills, or -1, and where each reader looks
  int write_buffer = -1;
  int a_buffer = 0;
  int b_buffer = 1;
  int a_rate = 50;
  int b_rate = 50;

  // -2 draws the buffer anew for every request
  function automatic int pick(input int setting);
    return setting == -2 ? int'($urandom_range(0, 1)) : setting;
  endfunction

  task automatic random_record(output logic [95:0] value);
    value = {$urandom(), $urandom(), $urandom()};
  endtask

  initial begin : writer
    forever begin
      @(posedge clk);
      #1;
      wr_en = 1'b0;
      if (rst_n && write_buffer >= 0 && $urandom_range(0, 2) != 0) begin
        wr_en    = 1'b1;
        wr_buf   = 1'(write_buffer);
        wr_index = 10'($urandom);
        random_record(wr_record);
      end
    end
  end

  initial begin : port_a
    forever begin
      @(posedge clk);
      #1;
      a_req = 1'b0;
      if (rst_n && a_buffer != -1 && $urandom_range(0, 99) < a_rate) begin
        a_req   = 1'b1;
        a_buf   = 1'(pick(a_buffer));
        a_index = 10'($urandom);
      end
    end
  end

  // port B holds its request until granted, as the solver does
  initial begin : port_b
    bit granted;
    forever begin
      @(posedge clk);
      #1;
      if (!b_req || granted) begin
        b_req = 1'b0;
        if (rst_n && b_buffer != -1 && $urandom_range(0, 99) < b_rate) begin
          b_req   = 1'b1;
          b_buf   = 1'(pick(b_buffer));
          b_index = 10'($urandom);
        end
      end
      #7;
      granted = b_req && b_gnt;
    end
  end

  // fill one buffer completely
  task automatic fill(input int buffer);
    for (int index = 0; index < 1024; index++) begin
      @(posedge clk);
      #2;
      wr_en    = 1'b1;
      wr_buf   = 1'(buffer);
      wr_index = 10'(index);
      random_record(wr_record);
    end
    @(posedge clk);
    #2;
    wr_en = 1'b0;
  endtask

  initial begin
    a_buffer = -1;
    b_buffer = -1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    fill(0);
    fill(1);

    for (int phase = 0; phase < 30; phase++) begin
      case (phase % 5)
        0: begin  // load fills 1 while both readers share 0
          write_buffer = 1;
          a_buffer     = 0;
          b_buffer     = 0;
        end
        1: begin  // load fills 0, scoring reads 1, solver waits
          write_buffer = 0;
          a_buffer     = 1;
          b_buffer     = 1;
        end
        2: begin  // no load, each reader on its own buffer
          write_buffer = -1;
          a_buffer     = phase % 8 == 2 ? 0 : 1;
          b_buffer     = phase % 8 == 2 ? 1 : 0;
        end
        3: begin  // load fills 1, solver alone on 0
          write_buffer = 1;
          a_buffer     = -1;
          b_buffer     = 0;
        end
        default: begin  // no load, both readers change buffers freely
          write_buffer = -1;
          a_buffer     = -2;
          b_buffer     = -2;
        end
      endcase
      a_rate = $urandom_range(10, 100);
      b_rate = $urandom_range(10, 100);
      repeat (2000) @(posedge clk);
      // drain before the buffers change roles
      a_buffer     = -1;
      b_buffer     = -1;
      write_buffer = -1;
      repeat (10) @(posedge clk);
    end

    #1;
    if (expect_a.size() != 0 || expect_b.size() != 0)
      fail("reads still outstanding");
    if (grants_refused == 0 || both_reads == 0)
      fail("traffic never made the ports meet");
    $display("tb_corr_store: %0d cycles, %0d refused grants, %0d double reads, %0d checks, %0d errors",
             cycle, grants_refused, both_reads, checks, errors);
    if (errors == 0)
      $display("PASS tb_corr_store");
    else
      $display("FAIL tb_corr_store");
    $finish;
  end

endmodule
