// ------------------------------------------------------------------
// tb_sampler.sv
// Sampler testbench against the draw model
// ------------------------------------------------------------------

module tb_sampler;

  localparam int MAX_CASES = 64;
  localparam int MAX_QUADS = 8192;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] seed = '0;
  logic [10:0] count = '0;
  logic        take = 1'b0;
  logic        quad_valid;
  logic [39:0] quad;

  ransac_sampler dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  initial begin : watchdog
    #20ms;
    fail("watchdog");
    $display("FAIL tb_sampler");
    $finish;
  end

  logic [63:0] cases [MAX_CASES];
  logic [39:0] quads [MAX_QUADS];
  logic [31:0] sizes [2];

  // ================================================================
  // Cases
  // ================================================================

  initial begin
    int next_quad;
    int waited;
    int longest_wait;
    int fast_cycles;
    int fast_quads;
    int paused;
    int previous_pause;
    int paused_takes;
    int ready_after_pause;

    $readmemh("vectors/sampler_cases.hex", cases);
    $readmemh("vectors/sampler_quads.hex", quads);
    $readmemh("vectors/sampler_sizes.hex", sizes);

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int idle = 0; idle < 50; idle++) begin
      @(posedge clk);
      #1;
      checks++;
      if (quad_valid)
        fail("quad_valid before the first start");
    end

    next_quad    = 0;
    longest_wait = 0;
    fast_cycles  = 0;
    fast_quads   = 0;
    paused_takes = 0;
    paused       = 0;
    ready_after_pause = 0;
    for (int index = 0; index < int'(sizes[0]); index++) begin
      int number;
      seed   = cases[index][63:32];
      count  = cases[index][26:16];
      number = int'(cases[index][15:0]);
      start  = 1'b1;
      @(posedge clk);
      #1;
      start = 1'b0;
      seed  = 'x;
      count = 'x;

      for (int taken = 0; taken < number; taken++) begin
        // Odd cases take at once. Even ones pause before every other take,
        // and the take after a pause must find the next quadruple ready.
        previous_pause = paused;
        paused = (index % 2 == 0 && taken % 2 == 0) ? $urandom_range(0, 30) : 0;
        repeat (paused) begin
          @(posedge clk);
          #1;
        end
        waited = 0;
        while (!quad_valid) begin
          @(posedge clk);
          #1;
          waited++;
        end
        if (index % 2 == 1) begin
          fast_cycles += waited + 1;
          fast_quads++;
        end
        if (taken > 0 && waited > longest_wait)
          longest_wait = waited;

        // with few duplicates the quadruple behind a held one is complete
        if (taken > 0 && previous_pause >= 20 && cases[index][26:16] >= 37) begin
          paused_takes++;
          if (waited == 0)
            ready_after_pause++;
        end

        checks++;
        if (quad !== quads[next_quad + taken])
          fail($sformatf("case %0d quad %0d: %h, expected %h", index, taken, quad,
                         quads[next_quad + taken]));
        for (int slot = 0; slot < 4; slot++) begin
          checks++;
          if (quad[10*slot +: 10] >= cases[index][26:16])
            fail($sformatf("case %0d quad %0d: index %0d not below %0d", index, taken,
                           quad[10*slot +: 10], cases[index][26:16]));
          for (int other = 0; other < slot; other++)
            if (quad[10*slot +: 10] == quad[10*other +: 10])
              fail($sformatf("case %0d quad %0d: index repeated", index, taken));
        end

        take = 1'b1;
        @(posedge clk);
        #1;
        take = 1'b0;
      end
      next_quad += number;
    end

    if (next_quad != int'(sizes[1]))
      fail("vector sizes disagree");
    checks++;
    if (longest_wait > 40)
      fail($sformatf("a quadruple took %0d cycles", longest_wait));
    checks++;
    if (paused_takes == 0 || ready_after_pause * 10 < paused_takes * 8)
      fail($sformatf("only %0d of %0d quadruples ready after a pause", ready_after_pause, paused_takes));
    $display("tb_sampler: %0d cases, %0d quads, %0.2f cycles per quad when taken at once, longest wait %0d, %0d of %0d ready after a pause, %0d checks, %0d errors",
             sizes[0], next_quad, real'(fast_cycles) / real'(fast_quads), longest_wait, ready_after_pause, paused_takes, checks, errors);
    if (errors == 0)
      $display("PASS tb_sampler");
    else
      $display("FAIL tb_sampler");
    $finish;
  end

endmodule
