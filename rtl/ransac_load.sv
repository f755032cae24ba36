// ------------------------------------------------------------------
// ransac_load.sv
// Beat-to-record gearbox and buffer hand-over
// ------------------------------------------------------------------

module ransac_load (
  input  logic        clk,
  input  logic        rst_n,

  // north port
  input  logic        corr_valid,
  input  logic        corr_last,
  input  logic [79:0] corr_data,
  output logic        corr_ready,

  // correspondence store
  output logic        wr_en,
  output logic        wr_buf,
  output logic [9:0]  wr_index,
  output logic [95:0] wr_record,

  // hand-over to the sequencer
  output logic        prob_valid,
  output logic        prob_buf,
  output logic [10:0] prob_count,
  output logic        prob_trunc,
  input  logic        prob_take,
  input  logic        buf_release,
  input  logic        buf_release_id,

  output logic        active
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    BUSY    = 2'd3
  } buffer_state_t;

  // ================================================================
  // Port side
  // ================================================================

  buffer_state_t state [2];
  buffer_state_t state_next [2];
  logic          ready_q;
  logic          accept;
  logic          in_problem;
  logic          in_problem_next;
  logic          fill_buf;
  logic          fill_buf_next;
  logic          take_buf;
  logic          take_buf_next;
  logic          beat_valid;
  logic          beat_copy;
  logic          beat_last;
  logic          beat_buf;
  logic [79:0]   beat_data;
  logic          problem_done;
  logic          done;
  logic          done_buf;

  assign accept = corr_valid && ready_q;

  // buffer states
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      state_next[buffer] = state[buffer];
      if (accept && !in_problem && fill_buf == 1'(buffer) && state[buffer] == FREE)
        state_next[buffer] = FILLING;
      if (done && done_buf == 1'(buffer) && state[buffer] == FILLING)
        state_next[buffer] = FULL;
      if (prob_take && take_buf == 1'(buffer) && state[buffer] == FULL)
        state_next[buffer] = BUSY;
      if (buf_release && buf_release_id == 1'(buffer) && state[buffer] == BUSY)
        state_next[buffer] = FREE;
    end
  end

  assign in_problem_next = accept ? !corr_last : in_problem;
  assign fill_buf_next   = (accept && corr_last) ? !fill_buf : fill_buf;
  assign take_buf_next   = (prob_take && state[take_buf] == FULL) ? !take_buf : take_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0]   <= FREE;
      state[1]   <= FREE;
      ready_q    <= 1'b0;
      in_problem <= 1'b0;
      fill_buf   <= 1'b0;
      take_buf   <= 1'b0;
      beat_valid <= 1'b0;
      beat_copy  <= 1'b0;
    end else begin
      state      <= state_next;
      ready_q    <= in_problem_next || state_next[fill_buf_next] == FREE;
      in_problem <= in_problem_next;
      fill_buf   <= fill_buf_next;
      take_buf   <= take_buf_next;
      beat_valid <= accept;
      beat_copy  <= accept;
    end
  end

  // The reset input asserts asynchronously, so it also closes the port
  // at once rather than on the next edge.
  assign corr_ready = ready_q && rst_n;

  // The input register loads every cycle and beat_valid says whether it
  // holds an accepted beat, which keeps corr_valid off 82 enables.
  always_ff @(posedge clk) begin
    beat_data <= corr_data;
    beat_last <= corr_last;
    beat_buf  <= fill_buf;
  end

  // ================================================================
  // Gearbox
  // ================================================================

  // The beat is joined to 16 * p leftover bits, for phase p of 0 to 5,
  // held one-hot in phase[p]. Phase 0 only stores the beat and every
  // other phase emits one record.
  logic [5:0]  phase;
  logic [79:0] leftover;
  logic [79:0] leftover_next;
  logic [95:0] record;
  logic        emit;
  logic        keep;
  logic [10:0] count;
  logic        truncated;
  logic [10:0] final_count;
  logic        final_truncated;

  always_comb begin
    record        = '0;
    leftover_next = '0;
    if (phase[5]) begin
      record              |= {beat_data[15:0], leftover[79:0]};
      leftover_next[63:0] |= beat_data[79:16];
    end
    if (phase[4]) begin
      record              |= {beat_data[31:0], leftover[63:0]};
      leftover_next[47:0] |= beat_data[79:32];
    end
    if (phase[3]) begin
      record              |= {beat_data[47:0], leftover[47:0]};
      leftover_next[31:0] |= beat_data[79:48];
    end
    if (phase[2]) begin
      record              |= {beat_data[63:0], leftover[31:0]};
      leftover_next[15:0] |= beat_data[79:64];
    end
    if (phase[1])
      record              |= {beat_data[79:0], leftover[15:0]};
    if (phase[0])
      leftover_next       |= beat_data;
  end

  // records past the 1,024th are dropped
  assign emit            = beat_valid && !phase[0];
  assign keep            = emit && !count[10];
  assign problem_done    = beat_valid && beat_last;
  assign final_count     = count + 11'(keep);
  assign final_truncated = truncated || (emit && count[10]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= 6'b000001;
      count     <= '0;
      truncated <= 1'b0;
      wr_en     <= 1'b0;
    end else begin
      wr_en <= keep;
      if (problem_done) begin
        phase     <= 6'b000001;
        count     <= '0;
        truncated <= 1'b0;
      end else if (beat_valid) begin
        phase     <= {phase[0], phase[5:1]};
        count     <= final_count;
        truncated <= final_truncated;
      end
    end
  end

  // The write registers load every cycle too, because the store reads
  // them only with wr_en. The leftover enable is beat_copy, a second
  // beat_valid, to keep its 80 loads off the count path.
  always_ff @(posedge clk) begin
    if (beat_copy)
      leftover <= leftover_next;
    wr_buf    <= beat_buf;
    wr_index  <= count[9:0];
    wr_record <= record;
  end

  // ================================================================
  // Hand-over
  // ================================================================

  // The totals of a finished problem are registered before they reach
  // the buffer, to keep the count adder off the hand-over muxes.
  logic [10:0] done_count;
  logic        done_trunc;
  logic [10:0] buffer_count [2];
  logic        buffer_trunc [2];
  logic [10:0] buffer_count_next [2];
  logic        buffer_trunc_next [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= problem_done;
  end

  always_ff @(posedge clk) begin
    if (problem_done) begin
      done_buf   <= beat_buf;
      done_count <= final_count;
      done_trunc <= final_truncated;
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (done && done_buf == 1'(buffer)) begin
        buffer_count_next[buffer] = done_count;
        buffer_trunc_next[buffer] = done_trunc;
      end else begin
        buffer_count_next[buffer] = buffer_count[buffer];
        buffer_trunc_next[buffer] = buffer_trunc[buffer];
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer_count <= buffer_count_next;
    buffer_trunc <= buffer_trunc_next;
    prob_buf     <= take_buf_next;
    prob_count   <= buffer_count_next[take_buf_next];
    prob_trunc   <= buffer_trunc_next[take_buf_next];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      prob_valid <= 1'b0;
    else
      prob_valid <= state_next[take_buf_next] == FULL;
  end

  assign active = beat_valid || wr_en || done;

endmodule
