// ------------------------------------------------------------------
// tb_load.sv
// Load unit testbench against the beat model
// ------------------------------------------------------------------

module tb_load;

  localparam int MAX_BEATS    = 8192;
  localparam int MAX_RECORDS  = 8192;
  localparam int MAX_PROBLEMS = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        corr_valid = 1'b0;
  logic        corr_last = 1'b0;
  logic [79:0] corr_data = '0;
  logic        corr_ready;
  logic        wr_en;
  logic        wr_buf;
  logic [9:0]  wr_index;
  logic [95:0] wr_record;
  logic        prob_valid;
  logic        prob_buf;
  logic [10:0] prob_count;
  logic        prob_trunc;
  logic        prob_take = 1'b0;
  logic        buf_release = 1'b0;
  logic        buf_release_id = 1'b0;
  logic        active;

  ransac_load dut (.*);

  always #5 clk = !clk;

  initial begin : watchdog
    #20ms;
    $display("ERROR: watchdog, %0d problems in, %0d taken, state %0d %0d, ready %0d",
             problem_in, problem_taken, view[0], view[1], corr_ready);
    $display("FAIL tb_load");
    $finish;
  end

  // ================================================================
  // Vectors
  // ================================================================

  logic [80:0] beats    [MAX_BEATS];
  logic [95:0] records  [MAX_RECORDS];
  logic [11:0] problems [MAX_PROBLEMS];
  logic [31:0] sizes    [3];
  int          beat_total;
  int          record_total;
  int          problem_total;
  int          first_record [MAX_PROBLEMS];

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // ================================================================
  // Reference view of the buffers
  // ================================================================

  typedef enum int {FREE, FILLING, FULL, BUSY} view_t;

  view_t view [2];
  int    view_problem [2];
  int    written [2];
  int    fill_buffer = 0;
  bit    open_problem = 1'b0;
  int    problem_in = 0;
  int    problem_taken = 0;
  int    stall_cycles = 0;
  int    starved = 0;
  bit    slow_release = 1'b1;
  int    release_owner = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      // beats
      if (corr_valid && corr_ready) begin
        checks++;
        if (!open_problem) begin
          if (view[fill_buffer] != FREE)
            fail($sformatf("beat accepted for problem %0d with buffer %0d not free", problem_in, fill_buffer));
          view[fill_buffer] = FILLING;
          view_problem[fill_buffer] = problem_in;
          written[fill_buffer] = 0;
          open_problem = 1'b1;
        end
        if (corr_last) begin
          open_problem = 1'b0;
          fill_buffer = 1 - fill_buffer;
        end
      end

      // ready whenever a beat could go somewhere, allowing the register delay
      if (corr_valid && !corr_ready && (open_problem || view[fill_buffer] == FREE))
        starved++;
      else
        starved = 0;
      if (starved > 2)
        fail("corr_ready low with a buffer to fill");
      if (corr_valid && !corr_ready && !open_problem && view[fill_buffer] != FREE)
        stall_cycles++;

      // record writes
      if (wr_en) begin
        int problem;
        checks++;
        problem = view_problem[wr_buf];
        if (view[wr_buf] != FILLING)
          fail($sformatf("write to buffer %0d that is not filling", wr_buf));
        else if (wr_index != 10'(written[wr_buf]))
          fail($sformatf("problem %0d: index %0d, expected %0d", problem, wr_index, written[wr_buf]));
        else if (written[wr_buf] >= int'(problems[problem][10:0]))
          fail($sformatf("problem %0d: record %0d beyond N", problem, written[wr_buf]));
        else if (wr_record !== records[first_record[problem] + written[wr_buf]])
          fail($sformatf("problem %0d record %0d: %h, expected %h", problem, written[wr_buf],
                         wr_record, records[first_record[problem] + written[wr_buf]]));
        written[wr_buf]++;
      end

      // hand-over, in problem order
      if (prob_valid) begin
        int buffer;
        int problem;
        buffer = int'(prob_buf);
        problem = view_problem[buffer];
        if (view[buffer] == FILLING) begin
          checks++;
          if (written[buffer] != int'(problems[problem][10:0]))
            fail($sformatf("problem %0d handed over after %0d of %0d records", problem,
                           written[buffer], problems[problem][10:0]));
          if (problem % 2 != buffer)
            fail($sformatf("problem %0d in buffer %0d", problem, buffer));
          view[buffer] = FULL;
        end
        if (view[buffer] != FULL) begin
          fail($sformatf("prob_valid for buffer %0d in state %0d", buffer, view[buffer]));
        end else if (problem != problem_taken) begin
          fail($sformatf("prob_valid shows problem %0d before %0d", problem, problem_taken));
        end else begin
          checks++;
          if (prob_count != problems[problem][10:0] || prob_trunc != problems[problem][11])
            fail($sformatf("problem %0d: count %0d trunc %0d, expected %0d %0d", problem,
                           prob_count, prob_trunc, problems[problem][10:0], problems[problem][11]));
        end
      end
    end
  end

  // ================================================================
  // Sequencer side
  // ================================================================

  initial begin : sequencer
    forever begin
      @(posedge clk);
      #1;
      prob_take = 1'b0;
      if (rst_n && prob_valid && view[prob_buf] == FULL && $urandom_range(0, 7) == 0) begin
        int buffer;
        int hold;
        buffer = int'(prob_buf);
        prob_take = 1'b1;
        @(posedge clk);
        #1;
        prob_take = 1'b0;
        view[buffer] = BUSY;
        problem_taken++;
        hold = slow_release ? $urandom_range(200, 600) : $urandom_range(0, 40);
        fork
          automatic int release_buffer = buffer;
          automatic int release_hold = hold;
          begin
            repeat (release_hold) @(posedge clk);
            #2;
            while (release_owner >= 0) begin
              @(posedge clk);
              #2;
            end
            release_owner = release_buffer;
            buf_release_id = 1'(release_buffer);
            buf_release = 1'b1;
            @(posedge clk);
            #2;
            buf_release = 1'b0;
            view[release_buffer] = FREE;
            release_owner = -1;
          end
        join_none
      end
    end
  end

  // ================================================================
  // Matcher side
  // ================================================================

  // inputs change 1 after an edge and are sampled 1 before the next
  task automatic send_beat(input int index, input int gap_percent);
    bit ready_seen;
    while ($urandom_range(0, 99) < gap_percent) begin
      corr_valid = 1'b0;
      @(posedge clk);
      #1;
    end
    corr_valid = 1'b1;
    corr_last  = beats[index][80];
    corr_data  = beats[index][79:0];
    do begin
      #8;
      ready_seen = corr_ready;
      @(posedge clk);
      #1;
    end while (!ready_seen);
    corr_valid = 1'b0;
    corr_data  = 'x;
  endtask

  initial begin
    int beat;
    int record;
    $readmemh("vectors/load_beats.hex", beats);
    $readmemh("vectors/load_records.hex", records);
    $readmemh("vectors/load_problems.hex", problems);
    $readmemh("vectors/load_sizes.hex", sizes);
    beat_total    = int'(sizes[0]);
    record_total  = int'(sizes[1]);
    problem_total = int'(sizes[2]);
    record = 0;
    for (int problem = 0; problem < problem_total; problem++) begin
      first_record[problem] = record;
      record += int'(problems[problem][10:0]);
    end
    if (record != record_total)
      fail("vector sizes disagree");
    view[0] = FREE;
    view[1] = FREE;

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // short problems with a slow sequencer, so both buffers fill, then
    // the rest with random gaps and one long problem back to back
    beat = 0;
    while (beat < beat_total) begin
      if (problem_in == 6)
        slow_release = 1'b0;
      send_beat(beat, (problem_in < 6 || problem_in == 9) ? 0 : 30);
      if (beats[beat][80])
        problem_in++;
      beat++;
    end

    fork
      begin
        wait (problem_taken == problem_total);
      end
      begin
        repeat (200000) @(posedge clk);
        fail("time-out waiting for the hand-over of every problem");
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk);

    if (beat != beat_total)
      fail($sformatf("sent %0d of %0d beats", beat, beat_total));
    if (stall_cycles == 0)
      fail("both buffers never held the port closed");

    // reset closes the port at once
    wait (corr_ready);
    #1;
    rst_n = 1'b0;
    #0.1;
    checks++;
    if (corr_ready)
      fail("corr_ready high during reset");

    $display("tb_load: %0d problems, %0d beats, %0d stall cycles, %0d checks, %0d errors",
             problem_total, beat, stall_cycles, checks, errors);
    if (errors == 0)
      $display("PASS tb_load");
    else
      $display("FAIL tb_load");
    $finish;
  end

endmodule
