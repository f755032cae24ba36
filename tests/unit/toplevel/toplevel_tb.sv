// ------------------------------------------------------------------
// toplevel_tb.sv
// One case file through the block at its ports
// ------------------------------------------------------------------

module toplevel_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Case file
  // ------------------------------------------------------------------

  localparam int          CASE_WORDS  = 1536;
  localparam int          HEADER_WORD = 0;
  localparam int          CONFIG_WORD = 1;
  localparam int          RESULT_WORD = 2;
  localparam int          POSE_WORD   = 4;
  localparam int          BEAT_WORD   = 264;
  localparam logic [15:0] CASE_MAGIC  = 16'hCA5E;

  localparam real         PERIOD_NS       = 1.0;
  localparam real         PCLK_NS         = 5.0;
  localparam real         PCLK_PHASE_NS   = 1.3;
  localparam real         INPUT_DELAY_NS  = 0.05;
  localparam real         SAMPLE_NS       = 0.2;
  localparam int          RESET_CYCLES    = 100;
  localparam int          SETTLE_CYCLES   = 20;
  localparam longint      WATCHDOG_CYCLES = 400000;

  // the fourth beat is taken in cycle n and IRQ_STATUS reads the set from n+2
  localparam int          IRQ_SET_CYCLES = 2;

  // status word bits
  localparam int          STATUS_NO_HYPOTHESIS  = 1;
  localparam int          STATUS_TOO_FEW        = 2;
  localparam int          STATUS_REFINE_STOPPED = 4;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [11:0] ADDR_THRESH     = 12'h008;
  localparam logic [11:0] ADDR_ZMIN       = 12'h00C;
  localparam logic [11:0] ADDR_SEED       = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] ADDR_LIST0_INFO = 12'h020;

  localparam logic [31:0] THRESH_RESET = 32'h0000_0029;
  localparam logic [31:0] ZMIN_RESET   = 32'h0000_0010;
  localparam logic [31:0] SEED_RESET   = 32'h1ACE_2023;
  localparam logic [31:0] THRESH_MASK  = 32'h0000_FFFF;
  localparam logic [31:0] ZMIN_MASK    = 32'h0003_FFFF;

  // ------------------------------------------------------------------
  // Clocks, resets and the design
  // ------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        pclk       = 1'b0;
  logic        rst_n      = 1'b1;
  logic        presetn    = 1'b1;
  logic        corr_valid = 1'b0;
  logic        corr_last  = 1'b0;
  logic [79:0] corr_data  = '0;
  logic        pose_ready = 1'b0;

  logic        corr_ready;
  logic        pose_valid;
  logic        pose_last;
  logic [63:0] pose_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [11:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Inputs reach the design 50 ps after the bench drives them, so no
  // register takes a value driven in the time step of its clock edge.
  wire         corr_valid_in;
  wire         corr_last_in;
  wire  [79:0] corr_data_in;
  wire         pose_ready_in;
  wire         apb_psel_in;
  wire         apb_penable_in;
  wire         apb_pwrite_in;
  wire  [11:0] apb_paddr_in;
  wire  [31:0] apb_pwdata_in;
  wire  [3:0]  apb_pstrb_in;

  assign #(INPUT_DELAY_NS) corr_valid_in  = corr_valid;
  assign #(INPUT_DELAY_NS) corr_last_in   = corr_last;
  assign #(INPUT_DELAY_NS) corr_data_in   = corr_data;
  assign #(INPUT_DELAY_NS) pose_ready_in  = pose_ready;
  assign #(INPUT_DELAY_NS) apb_psel_in    = apb_psel;
  assign #(INPUT_DELAY_NS) apb_penable_in = apb_penable;
  assign #(INPUT_DELAY_NS) apb_pwrite_in  = apb_pwrite;
  assign #(INPUT_DELAY_NS) apb_paddr_in   = apb_paddr;
  assign #(INPUT_DELAY_NS) apb_pwdata_in  = apb_pwdata;
  assign #(INPUT_DELAY_NS) apb_pstrb_in   = apb_pstrb;

  prestatyn_ransac dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .corr_valid  (corr_valid_in),
    .corr_ready  (corr_ready),
    .corr_data   (corr_data_in),
    .corr_last   (corr_last_in),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready_in),
    .pose_data   (pose_data),
    .pose_last   (pose_last),
    .apb_psel    (apb_psel_in),
    .apb_penable (apb_penable_in),
    .apb_pwrite  (apb_pwrite_in),
    .apb_paddr   (apb_paddr_in),
    .apb_pwdata  (apb_pwdata_in),
    .apb_pstrb   (apb_pstrb_in),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
  );

  ransac_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  string        case_name;
  logic [127:0] case_words [CASE_WORDS];
  int           errors = 0;
  int           checks = 0;
  longint       cycle  = 0;

  function automatic void expect_true(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %s: %s", case_name, message);
    end
  endfunction

  function automatic logic [15:0] case_status();
    return case_words[RESULT_WORD][15:0];
  endfunction

  function automatic logic [15:0] case_count();
    return case_words[RESULT_WORD][31:16];
  endfunction

  // IRQ_STATUS bits that the case's pose sets
  function automatic logic [2:0] pose_sets();
    logic [15:0] status;
    status = case_status();
    return {status[STATUS_REFINE_STOPPED], status[STATUS_NO_HYPOTHESIS] | status[STATUS_TOO_FEW], 1'b1};
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // ------------------------------------------------------------------
  // Pose sink and interrupt
  // ------------------------------------------------------------------

  // Outputs are sampled at the falling edge, where a beat offered with
  // pose_ready high is taken at the next rising edge.
  int     sink_beat  = 0;
  longint sent_cycle = -1;
  longint progress   = 0;

  always @(negedge clk) begin
    logic [63:0] expected;
    if (rst_n && pose_valid && pose_ready_in) begin
      progress = cycle;
      if (sent_cycle >= 0) begin
        expect_true(1'b0, $sformatf("pose beat %016h after the pose was sent", pose_data));
      end else begin
        expected = case_words[POSE_WORD + sink_beat][63:0];
        expect_true(pose_data === expected,
                    $sformatf("pose beat %0d is %016h, want %016h", sink_beat, pose_data, expected));
        expect_true(pose_last === (sink_beat == 3), $sformatf("pose_last is %b on beat %0d", pose_last,
                                                              sink_beat));
        if (sink_beat == 3) begin
          expect_true(pose_data[63:48] === case_status(),
                      $sformatf("status %04h, want %04h", pose_data[63:48], case_status()));
          expect_true(pose_data[47:32] === case_count(),
                      $sformatf("count %0d, want %0d", pose_data[47:32], case_count()));
          sent_cycle = cycle;
        end
        sink_beat++;
      end
    end
  end

  // With IRQ_ENABLE at 2, irq shows IRQ_STATUS[1] alone.
  always @(negedge clk) begin
    if (rst_n && presetn) begin
      if (sent_cycle < 0 || cycle < sent_cycle + IRQ_SET_CYCLES) begin
        expect_true(irq === 1'b0, $sformatf("irq is %b in cycle %0d before IRQ_STATUS[1] may be set", irq,
                                            cycle));
      end else if (cycle == sent_cycle + IRQ_SET_CYCLES) begin
        expect_true(irq === pose_sets()[1],
                    $sformatf("irq is %b %0d cycles after the fourth beat, want %b", irq, IRQ_SET_CYCLES,
                              pose_sets()[1]));
      end
    end
  end

  always @(posedge clk) begin
    if (cycle - progress > WATCHDOG_CYCLES) begin
      expect_true(1'b0, $sformatf("no beat in or out for %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    logic err;
    bit   done;
    bit   timed_out;
    apb.access(write, addr, wdata, 4'hF, rdata, err, done, timed_out);
    expect_true(done && !timed_out && !err,
                $sformatf("%s of %03h: done %0d, timed out %0d, pslverr %0d", write ? "write" : "read", addr,
                          done, timed_out, err));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = '1);
    logic [31:0] data;
    access(1'b0, addr, '0, data);
    expect_true((data & mask) === (expected & mask),
                $sformatf("%03h reads %08h, want %08h", addr, data, expected & mask));
  endtask

  task automatic write_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    access(1'b1, addr, value, data);
    expect_read(addr, value, mask);
  endtask

  // ------------------------------------------------------------------
  // Correspondence source
  // ------------------------------------------------------------------

  // A beat is offered at a falling edge and taken at the next rising edge
  // if corr_ready is high after the input delay.
  task automatic send_problem();
    int           beats;
    logic [127:0] beat;
    beats = int'(case_words[HEADER_WORD][15:0]);
    @(negedge clk);
    for (int index = 0; index < beats; index++) begin
      beat       = case_words[BEAT_WORD + index];
      corr_valid = 1'b1;
      corr_data  = beat[79:0];
      corr_last  = beat[80];
      #(SAMPLE_NS);
      while (!corr_ready) begin
        @(negedge clk);
        #(SAMPLE_NS);
      end
      @(negedge clk);
      progress = cycle;
    end
    corr_valid = 1'b0;
    corr_last  = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  function automatic void finish_bench();
    $display("%0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0) begin
      $display("TOPLEVEL PASS");
    end else begin
      $display("TOPLEVEL FAIL");
    end
    $finish;
  endfunction

  initial begin
    logic [127:0] setting;
    logic [2:0]   sets;
    logic [10:0]  total;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      expect_true(1'b0, "no +case=NAME given");
      finish_bench();
    end
    $readmemh({"tests/cases/", case_name, ".hex"}, case_words);
    if (case_words[HEADER_WORD][127:112] !== CASE_MAGIC
        || int'(case_words[HEADER_WORD][111:104]) != ransac_pkg::NUM_HYP) begin
      expect_true(1'b0, $sformatf("not a case for NUM_HYP %0d", ransac_pkg::NUM_HYP));
      finish_bench();
    end

    // both resets
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    progress = cycle;

    // settings of the case, written where they differ from the reset values
    setting = case_words[CONFIG_WORD];
    if (setting[31:0] != THRESH_RESET) begin
      write_read(ADDR_THRESH, setting[31:0], THRESH_MASK);
    end
    if (setting[63:32] != ZMIN_RESET) begin
      write_read(ADDR_ZMIN, setting[63:32], ZMIN_MASK);
    end
    if (setting[95:64] != SEED_RESET) begin
      write_read(ADDR_SEED, setting[95:64], '1);
    end
    expect_read(ADDR_THRESH, setting[31:0], THRESH_MASK);
    expect_read(ADDR_ZMIN, setting[63:32], ZMIN_MASK);
    expect_read(ADDR_SEED, setting[95:64]);
    write_read(ADDR_IRQ_ENABLE, 32'h2, 32'h7);
    expect_read(ADDR_IRQ_STATUS, 32'h0);

    // the problem and its pose
    pose_ready = 1'b1;
    progress   = cycle;
    send_problem();
    while (sent_cycle < 0) begin
      @(posedge clk);
    end
    repeat (SETTLE_CYCLES) @(posedge clk);

    // registers after the pose
    sets  = pose_sets();
    total = case_words[RESULT_WORD][42:32];
    expect_read(ADDR_IRQ_STATUS, {29'b0, sets});
    expect_true(irq === sets[1], $sformatf("irq is %b with IRQ_STATUS %03b and IRQ_ENABLE 010", irq, sets));
    expect_read(ADDR_STATUS, {case_status(), 8'd1, 8'd0});
    if (case_words[RESULT_WORD][64]) begin
      expect_read(ADDR_LIST0_INFO, {1'b1, 7'b0, 8'd0, 5'b0, total});
    end else begin
      expect_read(ADDR_LIST0_INFO, 32'h0);
    end
    $display("case %s: status %04h, count %0d, IRQ_STATUS %03b, pose sent in cycle %0d", case_name,
             case_status(), case_count(), sets, sent_cycle);
    finish_bench();
  end

endmodule
