// ------------------------------------------------------------------
// tb_fma.sv
// Unit testbench for ransac_fma against model vectors
// ------------------------------------------------------------------

module tb_fma;

  import ransac_pkg::FMA_LATENCY;

  logic        clk;
  logic        en;
  logic        in_valid;
  logic [1:0]  in_op;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic        out_valid;
  logic [31:0] out_result;

  ransac_fma u_dut (
    .clk        (clk),
    .en         (en),
    .in_valid   (in_valid),
    .in_op      (in_op),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .out_valid  (out_valid),
    .out_result (out_result)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // expected pipeline, entry 0 is the newest
  logic        model_valid  [FMA_LATENCY];
  logic [31:0] model_result [FMA_LATENCY];
  logic [31:0] model_a      [FMA_LATENCY];
  logic [31:0] model_b      [FMA_LATENCY];
  logic [31:0] model_c      [FMA_LATENCY];
  logic [1:0]  model_op     [FMA_LATENCY];

  string       vector_path;
  int          handle;
  int          seed;
  int          stall_percent;
  int          read_count;
  int          checked;
  int          failed;
  int          hold_failed;
  int          stalls;
  int          bubbles;
  int          filled;
  int          drain;
  bit          exhausted;
  logic [1:0]  next_op;
  logic [31:0] next_a;
  logic [31:0] next_b;
  logic [31:0] next_c;
  logic [31:0] next_result;
  logic [31:0] driven_result;
  logic        last_valid;
  logic [31:0] last_result;

  function automatic bit read_vector();
    int fields;
    fields = $fscanf(handle, "%h %h %h %h %h\n", next_op, next_a, next_b, next_c, next_result);
    return fields == 5;
  endfunction

  task automatic report_mismatch(input string what, input logic [31:0] got, input logic [31:0] want);
    failed++;
    if (failed <= 20) begin
      $display("MISMATCH %s: op %0d a %08h b %08h c %08h got %08h want %08h", what,
               model_op[FMA_LATENCY - 1], model_a[FMA_LATENCY - 1], model_b[FMA_LATENCY - 1],
               model_c[FMA_LATENCY - 1], got, want);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 25;
    end
    handle = $fopen(vector_path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", vector_path);
    end
    void'($urandom(seed));

    for (int i = 0; i < FMA_LATENCY; i++) begin
      model_valid[i] = 1'b0;
    end
    en        = 1'b0;
    in_valid  = 1'b0;
    in_op     = 2'd0;
    in_a      = 32'd0;
    in_b      = 32'd0;
    in_c      = 32'd0;
    exhausted = 1'b0;
    filled    = 0;
    drain     = 0;

    forever begin
      @(negedge clk);

      // account for the edge just taken
      if (en) begin
        for (int i = FMA_LATENCY - 1; i > 0; i--) begin
          model_valid[i]  = model_valid[i - 1];
          model_result[i] = model_result[i - 1];
          model_a[i]      = model_a[i - 1];
          model_b[i]      = model_b[i - 1];
          model_c[i]      = model_c[i - 1];
          model_op[i]     = model_op[i - 1];
        end
        model_valid[0]  = in_valid;
        model_result[0] = driven_result;
        model_a[0]      = in_a;
        model_b[0]      = in_b;
        model_c[0]      = in_c;
        model_op[0]     = in_op;
        if (filled < FMA_LATENCY) begin
          filled++;
        end
        if (exhausted) begin
          drain++;
        end
      end else if (filled >= FMA_LATENCY) begin
        if (out_valid !== last_valid || out_result !== last_result) begin
          hold_failed++;
          if (hold_failed <= 20) begin
            $display("HOLD outputs changed while en was low");
          end
        end
      end

      // outputs against the model after every enabled edge
      if (en && filled >= FMA_LATENCY) begin
        if (out_valid !== model_valid[FMA_LATENCY - 1]) begin
          report_mismatch("out_valid", {31'd0, out_valid}, {31'd0, model_valid[FMA_LATENCY - 1]});
        end else if (out_valid) begin
          checked++;
          if (out_result !== model_result[FMA_LATENCY - 1]) begin
            report_mismatch("out_result", out_result, model_result[FMA_LATENCY - 1]);
          end
        end
      end
      last_valid  = out_valid;
      last_result = out_result;

      if (exhausted && drain >= FMA_LATENCY) begin
        break;
      end

      // next stimulus, with random stalls and bubbles
      en = ($urandom_range(99) >= stall_percent);
      if (!en) begin
        stalls++;
        in_valid = 1'($urandom);
        in_op    = 2'($urandom);
        in_a     = $urandom;
        in_b     = $urandom;
        in_c     = $urandom;
      end else if (filled < FMA_LATENCY || exhausted || $urandom_range(99) < 10) begin
        bubbles++;
        in_valid = 1'b0;
        in_op    = 2'($urandom);
        in_a     = $urandom;
        in_b     = $urandom;
        in_c     = $urandom;
      end else if (read_vector()) begin
        read_count++;
        in_valid      = 1'b1;
        in_op         = next_op;
        in_a          = next_a;
        in_b          = next_b;
        in_c          = next_c;
        driven_result = next_result;
      end else begin
        exhausted = 1'b1;
        in_valid  = 1'b0;
      end
    end

    $fclose(handle);
    $display("fma bench: %0d vectors read, %0d results checked, %0d stall cycles, %0d bubbles, latency %0d",
             read_count, checked, stalls, bubbles, FMA_LATENCY);
    if (read_count == 0 || checked != read_count) begin
      failed++;
      $display("FAIL: %0d results checked for %0d vectors read", checked, read_count);
    end
    $display("fma bench: %0d passed, %0d failed", checked - failed - hold_failed, failed + hold_failed);
    if (failed != 0 || hold_failed != 0) begin
      $fatal(1, "fma bench failed");
    end
    $finish;
  end

endmodule
