// ------------------------------------------------------------------
// prestatyn_ransac_tb.sv
// Self-checking top-level testbench
// ------------------------------------------------------------------

module prestatyn_ransac_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Case files and register map
  // ------------------------------------------------------------------

  localparam int          CASE_WORDS  = 1536;
  localparam int          CASE_SLOTS  = 8;
  localparam int          HEADER_WORD = 0;
  localparam int          CONFIG_WORD = 1;
  localparam int          RESULT_WORD = 2;
  localparam int          POSE_WORD   = 4;
  localparam int          LIST_WORD   = 8;
  localparam int          BEAT_WORD   = 264;
  localparam logic [15:0] CASE_MAGIC  = 16'hCA5E;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_VERSION    = 12'h004;
  localparam logic [11:0] ADDR_THRESH     = 12'h008;
  localparam logic [11:0] ADDR_ZMIN       = 12'h00C;
  localparam logic [11:0] ADDR_SEED       = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] ADDR_LIST0_INFO = 12'h020;
  localparam logic [11:0] ADDR_LIST1_INFO = 12'h024;
  localparam logic [11:0] ADDR_LIST0      = 12'h400;
  localparam logic [11:0] ADDR_LIST1      = 12'h800;

  localparam logic [31:0] ID_VALUE     = 32'h52414E53;
  localparam logic [31:0] THRESH_RESET = 32'h00000029;
  localparam logic [31:0] ZMIN_RESET   = 32'h00000010;
  localparam logic [31:0] SEED_RESET   = 32'h1ACE2023;
  localparam logic [31:0] THRESH_MASK  = 32'h0000FFFF;
  localparam logic [31:0] ZMIN_MASK    = 32'h0003FFFF;
  localparam logic [31:0] SEED_MASK    = 32'hFFFFFFFF;
  localparam logic [31:0] ENABLE_MASK  = 32'h00000007;
  localparam logic [31:0] VERSION_VALUE = {24'h000102, 8'(ransac_pkg::NUM_HYP)};

  // status word bits that mark a failed pose
  localparam int          STATUS_NO_HYPOTHESIS = 1;
  localparam int          STATUS_TOO_FEW       = 2;
  localparam int          STATUS_REFINE_STOPPED = 4;

  // timing rules
  localparam real         RESET_NS          = 80.0;
  localparam real         PCLK_NS           = 5.0;
  // two synchronizer edges, the ready register and the transfer edge
  localparam int          FIRST_BEAT_EDGES  = 4;
  localparam int          REG_CYCLES_MIN    = 5;
  localparam int          REG_CYCLES_MAX    = 8;
  localparam int          LIST_CYCLES_MIN   = 6;
  localparam int          LIST_CYCLES_MAX   = 9;
  localparam int          RESET_ERROR_CYCLES = 8;
  localparam int          IRQ_DELAY_CYCLES  = 16;
  // irq reads the set in the second cycle after the one that takes the
  // fourth beat, as the pose output registers its event
  localparam int          IRQ_SET_EDGES     = 2;
  localparam longint      WATCHDOG_CYCLES   = 600000;
  localparam longint      RUN_LIMIT_CYCLES  = 8000000;

  // ------------------------------------------------------------------
  // Clocks, resets and the design
  // ------------------------------------------------------------------

  real         period_ns = 1.111;
  real         pclk_phase_ns;
  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        rst_n     = 1'b1;
  logic        presetn   = 1'b1;

  logic        corr_valid = 1'b0;
  logic        corr_last  = 1'b0;
  logic [79:0] corr_data  = '0;
  logic        corr_ready;
  logic        pose_valid;
  logic        pose_last;
  logic [63:0] pose_data;
  logic        pose_ready = 1'b0;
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

  // With test_mode at 1 the design runs its APB side on clk, so the APB
  // master follows it there and pclk can be held low.
  logic        test_mode     = 1'b0;
  bit          pclk_held     = 1'b0;
  real         apb_period_ns = PCLK_NS;
  wire         apb_clock;

  assign apb_clock = test_mode ? clk : pclk;

  // Every input reaches the design 50 ps after the bench drives it, as a
  // sender's clock-to-output delay would. The simulator may otherwise let
  // a register take a value that the bench drives in the same time step as
  // the clock edge.
  localparam real INPUT_DELAY_NS = 0.05;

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
    .corr_last   (corr_last_in),
    .corr_data   (corr_data_in),
    .corr_ready  (corr_ready),
    .pose_valid  (pose_valid),
    .pose_last   (pose_last),
    .pose_data   (pose_data),
    .pose_ready  (pose_ready_in),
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
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
  );

  ransac_tb_apb apb (
    .pclk    (apb_clock),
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
  // Bench state
  // ------------------------------------------------------------------

  typedef struct {
    int slot;
    int number;
  } problem_t;

  logic [127:0] case_words [CASE_SLOTS * CASE_WORDS];
  string        case_name  [CASE_SLOTS];

  problem_t     pending[$];
  longint       pose_cycles[$];
  longint       cycle            = 0;
  longint       last_progress    = 0;
  int           errors           = 0;
  int           checks           = 0;
  int           seed             = 1;
  string        test_name;
  bit           finished         = 1'b0;
  int           error_limit      = 20;

  int           problem_counter  = 0;
  int           poses_done       = 0;
  logic [15:0]  last_status      = '0;
  int           reset_epoch      = 0;
  real          core_assert_ns   = 0.0;
  real          core_release_ns  = 0.0;
  bit           reset_both_mode  = 1'b0;
  real          apb_release_ns   = 0.0;
  bit           source_busy      = 1'b0;
  int           beat0_edges      = 0;
  longint       beats_accepted   = 0;

  // pose sink
  int           ready_percent    = 100;
  int           hold_beat        = -1;
  int           sink_beat        = 0;
  logic         offered          = 1'b0;
  logic [63:0]  offered_data;
  logic         offered_last;
  longint       last_sent_cycle  = 0;

  // register shadow
  logic [31:0]  shadow_thresh;
  logic [31:0]  shadow_zmin;
  logic [31:0]  shadow_seed;
  logic [31:0]  shadow_enable;
  logic [2:0]   shadow_irq;
  problem_t     list_owner [2];
  bit           list_owned [2];

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  // The process stops here, because $finish ends the run only after the
  // current time step and other lines would print after the verdict.
  task automatic finish_bench();
    if (finished) begin
      wait (1'b0);
    end
    finished = 1'b1;
    if (errors == 0 && checks > 0) begin
      $display("RESULT test=%s seed=%0d checks=%0d cycles=%0d", test_name, seed, checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("RESULT test=%s seed=%0d checks=%0d errors=%0d cycles=%0d", test_name, seed, checks, errors, cycle);
      $display("BENCH FAIL");
    end
    $finish;
    wait (1'b0);
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d time %0t: %s", cycle, $realtime, message);
    if (errors >= error_limit && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Case access
  // ------------------------------------------------------------------

  function automatic logic [127:0] word(int slot, int index);
    return case_words[slot * CASE_WORDS + index];
  endfunction

  function automatic int case_beats(int slot);
    return int'(word(slot, HEADER_WORD)[15:0]);
  endfunction

  function automatic logic [15:0] case_status(int slot);
    return word(slot, RESULT_WORD)[15:0];
  endfunction

  function automatic int case_total(int slot);
    return int'(word(slot, RESULT_WORD)[47:32]);
  endfunction

  function automatic int case_listed(int slot);
    return int'(word(slot, RESULT_WORD)[63:48]);
  endfunction

  function automatic bit case_has_list(int slot);
    return word(slot, RESULT_WORD)[64];
  endfunction

  function automatic logic [31:0] case_entry(int slot, int index);
    return word(slot, LIST_WORD + index)[31:0];
  endfunction

  function automatic logic [63:0] expected_beat(problem_t problem, int beat);
    logic [63:0] value;
    value = word(problem.slot, POSE_WORD + beat)[63:0];
    if (beat == 3) begin
      value[63:56] = problem.number[7:0];
    end
    return value;
  endfunction

  function automatic logic [15:0] expected_status(problem_t problem);
    return {problem.number[7:0], case_status(problem.slot)[7:0]};
  endfunction

  function automatic bit pose_failed(problem_t problem);
    logic [15:0] status;
    status = case_status(problem.slot);
    return status[STATUS_NO_HYPOTHESIS] || status[STATUS_TOO_FEW];
  endfunction

  function automatic bit pose_stopped(problem_t problem);
    return case_status(problem.slot)[STATUS_REFINE_STOPPED];
  endfunction

  task automatic load_case(input int slot, input string name);
    logic [127:0] header;
    case_words[slot * CASE_WORDS + HEADER_WORD] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_words, slot * CASE_WORDS);
    header = word(slot, HEADER_WORD);
    case_name[slot] = name;
    if (header[127:112] != CASE_MAGIC) begin
      fail($sformatf("case %s is missing or has no header", name));
      finish_bench();
    end
    if (int'(header[111:104]) != ransac_pkg::NUM_HYP) begin
      fail($sformatf("case %s was made for NUM_HYP %0d, the design has %0d", name,
                     header[111:104], ransac_pkg::NUM_HYP));
      finish_bench();
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks, cycle count and watchdog
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles, %0d poses pending", WATCHDOG_CYCLES,
                     pending.size()));
      finish_bench();
    end
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail("run exceeded its cycle limit");
      finish_bench();
    end
  end

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // ------------------------------------------------------------------
  // Reset monitors
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      check(corr_ready == 1'b0, $sformatf("corr_ready high during the core reset asserted at %0t",
                                          core_assert_ns));
      check(pose_valid == 1'b0, $sformatf("pose_valid high during the core reset asserted at %0t",
                                          core_assert_ns));
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      check(apb_pready == 1'b0, "apb_pready high during APB reset");
    end
  end

  // ------------------------------------------------------------------
  // Pose sink
  // ------------------------------------------------------------------

  function automatic void accept_pose_beat(logic [63:0] data, logic last);
    problem_t    problem;
    logic [63:0] expected;
    if (pending.size() == 0) begin
      fail($sformatf("pose beat %h with no problem pending", data));
      return;
    end
    problem  = pending[0];
    expected = expected_beat(problem, sink_beat);
    check(data == expected, $sformatf("case %s problem %0d beat %0d: got %h, expected %h",
                                      case_name[problem.slot], problem.number, sink_beat, data, expected));
    check(last == (sink_beat == 3), $sformatf("pose_last %0d on beat %0d", last, sink_beat));
    progress();
    if (sink_beat == 3) begin
      void'(pending.pop_front());
      pose_cycles.push_back(cycle);
      last_sent_cycle = cycle;
      poses_done++;
      last_status = data[63:48];
      shadow_irq[0] = 1'b1;
      if (pose_failed(problem)) begin
        shadow_irq[1] = 1'b1;
      end
      if (pose_stopped(problem)) begin
        shadow_irq[2] = 1'b1;
      end
      if (case_has_list(problem.slot)) begin
        list_owner[problem.number % 2] = problem;
        list_owned[problem.number % 2] = 1'b1;
      end
      sink_beat = 0;
    end else begin
      sink_beat++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (offered) begin
        check(pose_valid == 1'b1, "pose_valid dropped before the beat was accepted");
        check(pose_data == offered_data && pose_last == offered_last,
              "pose beat changed before it was accepted");
      end
      if (pose_valid && pose_ready) begin
        accept_pose_beat(pose_data, pose_last);
      end
      offered      = pose_valid && !pose_ready;
      offered_data = pose_data;
      offered_last = pose_last;
    end else begin
      offered = 1'b0;
    end

    if (hold_beat >= 0 && sink_beat == hold_beat) begin
      pose_ready <= 1'b0;
    end else begin
      pose_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  function automatic void clear_core_state();
    reset_epoch++;
    pending.delete();
    problem_counter = 0;
    poses_done      = 0;
    last_status     = '0;
    sink_beat       = 0;
    offered         = 1'b0;
    shadow_thresh   = THRESH_RESET;
    shadow_zmin     = ZMIN_RESET;
    shadow_seed     = SEED_RESET;
    shadow_enable   = '0;
    shadow_irq      = '0;
    list_owned[0]   = 1'b0;
    list_owned[1]   = 1'b0;
    progress();
  endfunction

  // Resets fall 1 ps after the call, out of a timed wait: a reset written by
  // a forked process in its first time step was seen not to wake the
  // asynchronous clear of the synchronizer in the simulator. The matcher is
  // reset with the core, so the correspondence source drops its beat.
  task automatic core_reset(input real length_ns = RESET_NS);
    #(0.001);
    rst_n          = 1'b0;
    core_assert_ns = $realtime;
    corr_valid = 1'b0;
    corr_last  = 1'b0;
    clear_core_state();
    #(length_ns);
    rst_n           = 1'b1;
    core_release_ns = $realtime;
    progress();
  endtask

  task automatic apb_reset();
    #(0.001);
    presetn = 1'b0;
    #(RESET_NS);
    presetn        = 1'b1;
    apb_release_ns = $realtime;
    progress();
  endtask

  task automatic both_resets();
    #(0.001);
    presetn        = 1'b0;
    rst_n          = 1'b0;
    core_assert_ns = $realtime;
    corr_valid = 1'b0;
    corr_last  = 1'b0;
    clear_core_state();
    #(RESET_NS);
    presetn         = 1'b1;
    rst_n           = 1'b1;
    core_release_ns = $realtime;
    apb_release_ns  = $realtime;
    progress();
  endtask

  task automatic random_delay(input real span_ns);
    #(span_ns * real'($urandom_range(999)) / 1000.0);
  endtask

  // ------------------------------------------------------------------
  // Correspondence source
  // ------------------------------------------------------------------

  // Sends one problem. With reset_after >= 0 the core reset is asserted
  // at a random point of the cycle after that beat is accepted.
  task automatic send_problem(input int slot, input int gap_percent, input int reset_after,
                              output bit completed);
    int           beats;
    int           epoch;
    int           edges;
    logic [127:0] beat;
    completed   = 1'b0;
    beats       = case_beats(slot);
    epoch       = reset_epoch;
    source_busy = 1'b1;
    // beats change only just after a clock edge
    @(posedge clk);
    for (int index = 0; index < beats; index++) begin
      beat = word(slot, BEAT_WORD + index);
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        corr_valid <= 1'b0;
        @(posedge clk);
      end
      if (epoch != reset_epoch) begin
        break;
      end
      corr_valid <= 1'b1;
      corr_data  <= beat[79:0];
      corr_last  <= beat[80];
      edges = 0;
      forever begin
        @(posedge clk);
        edges++;
        if (epoch != reset_epoch || (corr_ready && rst_n)) begin
          break;
        end
      end
      if (epoch != reset_epoch) begin
        break;
      end
      if (index == 0) begin
        beat0_edges = edges;
      end
      beats_accepted++;
      progress();
      if (index == beats - 1) begin
        pending.push_back('{slot: slot, number: problem_counter});
        problem_counter = (problem_counter + 1) % 256;
        completed = 1'b1;
      end
      if (index == reset_after) begin
        random_delay(period_ns);
        if (reset_both_mode) begin
          both_resets();
        end else begin
          core_reset();
        end
        break;
      end
    end
    if (epoch == reset_epoch) begin
      corr_valid <= 1'b0;
      corr_last  <= 1'b0;
      corr_data  <= {16'($urandom), $urandom, $urandom};
    end
    if (reset_after >= 0) begin
      completed = 1'b0;
    end
    source_busy = 1'b0;
  endtask

  task automatic send(input int slot, input int gap_percent = 0);
    bit completed;
    send_problem(slot, gap_percent, -1, completed);
    check(completed, $sformatf("case %s was not sent", case_name[slot]));
  endtask

  task automatic wait_idle();
    while (pending.size() != 0 || source_busy || sink_beat != 0) begin
      @(posedge clk);
    end
    repeat (IRQ_DELAY_CYCLES) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                            output bit done);
    bit timed_out;
    apb.access(write, addr, wdata, strb, rdata, err, done, timed_out);
    check(!timed_out, $sformatf("APB access to %h got no apb_pready", addr));
    if (done) begin
      progress();
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    bit   done;
    apb_access(1'b0, addr, '0, 4'h0, data, err, done);
    check(done && !err, $sformatf("read of %h failed (pslverr %0d)", addr, err));
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    logic        err;
    bit          done;
    apb_access(1'b1, addr, data, strb, rdata, err, done);
    check(done && !err, $sformatf("write of %h failed (pslverr %0d)", addr, err));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(addr, data);
    check((data & mask) == (expected & mask),
          $sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input bit zero_data = 1'b1);
    logic [31:0] data;
    logic        err;
    bit          done;
    apb_access(write, addr, $urandom, 4'hF, data, err, done);
    check(done && err, $sformatf("access to %h (write %0d) gave no pslverr", addr, write));
    if (!rst_n) begin
      check(access_cycles() <= RESET_ERROR_CYCLES,
            $sformatf("pslverr in core reset after %0d pclk cycles", access_cycles()));
    end
    if (!write && zero_data) begin
      check(data == 32'h0, $sformatf("erroneous read of %h returned %h", addr, data));
    end
  endtask

  task automatic configure(input int slot);
    logic [127:0] config_word;
    config_word = word(slot, CONFIG_WORD);
    if (config_word[31:0] != shadow_thresh || config_word[63:32] != shadow_zmin ||
        config_word[95:64] != shadow_seed) begin
      wait_idle();
      write_reg(ADDR_THRESH, config_word[31:0]);
      write_reg(ADDR_ZMIN, config_word[63:32]);
      write_reg(ADDR_SEED, config_word[95:64]);
      shadow_thresh = config_word[31:0];
      shadow_zmin   = config_word[63:32];
      shadow_seed   = config_word[95:64];
    end
  endtask

  task automatic expect_reset_values();
    expect_reg(ADDR_THRESH, THRESH_RESET);
    expect_reg(ADDR_ZMIN, ZMIN_RESET);
    expect_reg(ADDR_SEED, SEED_RESET);
    expect_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0);
    expect_reg(ADDR_LIST0_INFO, 32'h0);
    expect_reg(ADDR_LIST1_INFO, 32'h0);
  endtask

  // Reads one list and its INFO word before and after. With other >= 0 the
  // list may be overwritten by that slot's problem while it is read, so each
  // entry is either word.
  task automatic check_list(input problem_t problem, input int other = -1);
    logic [11:0] info_addr;
    logic [11:0] base;
    logic [31:0] info;
    logic [31:0] entry;
    logic [31:0] expected_info;
    int          listed;
    int          list;
    list          = problem.number % 2;
    info_addr     = list == 0 ? ADDR_LIST0_INFO : ADDR_LIST1_INFO;
    base          = list == 0 ? ADDR_LIST0 : ADDR_LIST1;
    listed        = case_listed(problem.slot);
    expected_info = {1'b1, 7'b0, problem.number[7:0], 5'b0, case_total(problem.slot)[10:0]};
    if (other < 0) begin
      expect_reg(info_addr, expected_info);
    end
    for (int index = 0; index < listed; index++) begin
      read_reg(base + 12'(4 * index), entry);
      if (other >= 0 && index < case_listed(other)) begin
        check(entry == case_entry(problem.slot, index) || entry == case_entry(other, index),
              $sformatf("list %0d entry %0d reads %h, expected %h or %h", list, index, entry,
                        case_entry(problem.slot, index), case_entry(other, index)));
      end else begin
        check(entry == case_entry(problem.slot, index),
              $sformatf("list %0d entry %0d of case %s reads %h, expected %h", list, index,
                        case_name[problem.slot], entry, case_entry(problem.slot, index)));
      end
    end
    if (other < 0) begin
      expect_reg(info_addr, expected_info);
    end
  endtask

  // Checks the state of an idle core: status, interrupt, both lists.
  task automatic check_idle();
    logic [31:0] status;
    wait_idle();
    read_reg(ADDR_STATUS, status);
    check(status == {last_status, 8'(poses_done), 8'h00},
          $sformatf("idle STATUS reads %h, expected %h", status, {last_status, 8'(poses_done), 8'h00}));
    expect_reg(ADDR_IRQ_STATUS, {29'b0, shadow_irq});
    check(irq == |(shadow_irq & shadow_enable[2:0]), $sformatf("irq is %0d when idle", irq));
    for (int list = 0; list < 2; list++) begin
      if (list_owned[list]) begin
        check_list(list_owner[list]);
      end
    end
  endtask

  // An access in the first pclk cycle after a core reset completes normally
  task automatic access_after_core_reset();
    logic [31:0] data;
    logic        err;
    bit          done;
    apb_access(1'b0, ADDR_THRESH, '0, 4'h0, data, err, done);
    check(done && !err, $sformatf("access %0.1f ns after the core reset ended failed (pslverr %0d)",
                                  apb.start_ns - core_release_ns, err));
    check(data == THRESH_RESET, $sformatf("THRESH reads %h after core reset", data));
  endtask

  // Accesses on the test clock. test_mode changes only while clk and pclk
  // are both low, so that neither the design's clock mux nor the master
  // sees a false edge, and pclk stays low throughout.
  task automatic registers_on_test_clock();
    logic [31:0] seed_value;
    logic [31:0] thresh_value;
    wait_idle();
    pclk_held = 1'b1;
    if (pclk) begin
      @(negedge pclk);
    end
    @(negedge clk);
    test_mode     = 1'b1;
    apb_period_ns = period_ns;
    wait_cycles(4);

    expect_reg(ADDR_ID, ID_VALUE);
    $display("INFO register read on the test clock takes %0d clk cycles", access_cycles());
    expect_reg(ADDR_VERSION, VERSION_VALUE);
    seed_value   = $urandom;
    thresh_value = {shadow_thresh[31:8], 8'(seed_value)} & THRESH_MASK;
    write_reg(ADDR_SEED, seed_value);
    write_reg(ADDR_THRESH, seed_value, 4'b0001);
    expect_reg(ADDR_SEED, seed_value);
    expect_reg(ADDR_THRESH, thresh_value);
    expect_error(1'b1, 12'h028);
    check(pclk == 1'b0, "pclk toggled while it was held");

    // back on pclk, the values written on the test clock remain
    @(negedge clk);
    test_mode     = 1'b0;
    apb_period_ns = PCLK_NS;
    pclk_held     = 1'b0;
    expect_reg(ADDR_SEED, seed_value);
    expect_reg(ADDR_THRESH, thresh_value);
    write_reg(ADDR_SEED, shadow_seed);
    write_reg(ADDR_THRESH, shadow_thresh);
    expect_reg(ADDR_SEED, shadow_seed);
    expect_reg(ADDR_THRESH, shadow_thresh);
  endtask

  // APB clock cycles from the setup phase to completion of the last access
  function automatic int access_cycles();
    return int'((apb.end_ns - apb.start_ns) / apb_period_ns + 0.5);
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_workload();
    longint interval;
    longint largest;
    for (int slot = 0; slot < 4; slot++) begin
      load_case(slot, $sformatf("workload_%0d", slot));
    end
    ready_percent = 100;
    for (int slot = 0; slot < 4; slot++) begin
      send(slot);
    end
    wait_idle();
    largest = 0;
    for (int index = 1; index < pose_cycles.size(); index++) begin
      interval = pose_cycles[index] - pose_cycles[index - 1];
      $display("INFO pose %0d after %0d cycles", index, interval);
      if (interval > largest) begin
        largest = interval;
      end
    end
    check(pose_cycles.size() == 4, "workload did not give four poses");
    if (pose_cycles.size() > 0) begin
      $display("INFO first pose at cycle %0d", pose_cycles[0]);
    end
    $display("FIGURE cycles_per_problem %0d", largest);
    check_idle();
  endtask

  task automatic test_reset_core();
    bit completed;
    int beats;
    load_case(0, "small_8");
    load_case(1, "small_16");
    beats = case_beats(0);

    // core reset after each beat of a problem
    for (int index = 0; index < beats; index++) begin
      fork
        begin
          send_problem(0, 0, index, completed);
          send(1);
        end
        begin
          wait (rst_n == 1'b0);
          wait (rst_n == 1'b1);
          access_after_core_reset();
        end
      join
      check(beat0_edges <= FIRST_BEAT_EDGES,
            $sformatf("first beat after reset accepted after %0d edges", beat0_edges));
      $display("INFO reset after beat %0d: first beat accepted on edge %0d", index, beat0_edges);
      wait_cycles($urandom_range(40, 400));
      random_delay(period_ns);
      core_reset();
    end
    expect_reset_values();

    // core reset on each beat of a pose
    for (int beat = 0; beat < 4; beat++) begin
      hold_beat = beat;
      send(1);
      while (!(pose_valid && sink_beat == beat)) begin
        @(posedge clk);
      end
      wait_cycles($urandom_range(0, 3));
      random_delay(period_ns);
      fork
        core_reset();
        begin
          wait (rst_n == 1'b0);
          wait (rst_n == 1'b1);
          access_after_core_reset();
        end
      join
      hold_beat = -1;
    end

    // the next problem is solved
    send(0);
    check_idle();
    send(1, 30);
    check_idle();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic        err;
    bit          done;
    int          length;
    logic [31:0] written;
    load_case(0, "small_16");
    load_case(1, "small_8");
    fork
      begin
        send(0);
        send(1);
      end
    join_none

    // transfer length in pclk cycles
    read_reg(ADDR_ID, data);
    length = access_cycles();
    $display("INFO APB read takes %0d pclk cycles", length);

    for (int phase = 0; phase <= length + 3; phase++) begin
      written = {31'b0, phase[0]};
      fork
        apb_access(phase[1], phase[1] ? ADDR_IRQ_ENABLE : ADDR_SEED, written, 4'hF, data, err, done);
        begin
          repeat (phase) @(posedge pclk);
          random_delay(PCLK_NS);
          apb_reset();
        end
      join
      if (done && phase[1]) begin
        shadow_enable = written;
      end else if (done) begin
        check(!err && data == shadow_seed, $sformatf("SEED read %h before APB reset", data));
      end

      // access in the first cycle after release
      apb_access(1'b0, ADDR_IRQ_ENABLE, '0, 4'h0, data, err, done);
      check(done && !err, "access after APB reset failed");
      check(data == shadow_enable || (phase[1] && data == written),
            $sformatf("IRQ_ENABLE reads %h after APB reset in phase %0d", data, phase));
      shadow_enable = data;
      expect_reg(ADDR_SEED, shadow_seed);
      expect_reg(ADDR_THRESH, shadow_thresh);
    end

    // the core kept running
    check_idle();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    logic        err;
    bit          done;
    bit          completed;
    int          length;
    load_case(0, "small_16");
    load_case(1, "small_8");

    read_reg(ADDR_ID, data);
    length = access_cycles();

    // core reset in each cycle of a transfer
    for (int phase = 0; phase <= length + 3; phase++) begin
      fork
        apb_access(1'b0, ADDR_ID, '0, 4'h0, data, err, done);
        begin
          repeat (phase) @(posedge pclk);
          random_delay(PCLK_NS);
          core_reset();
        end
      join
      check(done, "access during core reset was not completed");
      check(err || data == ID_VALUE, $sformatf("ID reads %h across a core reset", data));
      access_after_core_reset();
    end

    // accesses inside a core reset, each begun at least 5 pclk cycles in
    // and ended before its release
    for (int write = 0; write < 2; write++) begin
      fork
        core_reset();
        begin
          repeat (5) @(posedge pclk);
          apb_access(write[0], write[0] ? ADDR_THRESH : ADDR_ID, 32'h1234, 4'hF, data, err, done);
          check(done && err && rst_n == 1'b0,
                $sformatf("access (write %0d) inside core reset gave pslverr %0d, rst_n %0d", write, err, rst_n));
        end
      join
      access_after_core_reset();
    end

    // both resets on a problem beat and an APB transfer
    reset_both_mode = 1'b1;
    fork
      send_problem(0, 0, $urandom_range(1, case_beats(0) - 2), completed);
      while (presetn) begin
        apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h1, 4'hF, data, err, done);
      end
    join
    reset_both_mode = 1'b0;
    fork
      send(1);
      begin
        apb_access(1'b0, ADDR_ZMIN, '0, 4'h0, data, err, done);
        check(done, "access after both resets was not completed");
        check(err || data == ZMIN_RESET, $sformatf("ZMIN reads %h after both resets", data));
      end
    join
    check(beat0_edges <= FIRST_BEAT_EDGES,
          $sformatf("first beat after both resets accepted after %0d edges", beat0_edges));
    check_idle();
    expect_reg(ADDR_IRQ_ENABLE, 32'h0);

    // both resets on a pose beat
    hold_beat = 2;
    send(0);
    while (!(pose_valid && sink_beat == 2)) begin
      @(posedge clk);
    end
    random_delay(period_ns);
    both_resets();
    hold_beat = -1;
    access_after_core_reset();
    expect_reset_values();
    send(0, 20);
    check_idle();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] rw_addr [4];
    logic [31:0] rw_mask [4];
    logic [31:0] rw_reset [4];
    logic [11:0] ro_addr [5];
    logic [31:0] ro_value [5];
    longint      sent;
    load_case(0, "small_8");
    load_case(1, "config");

    rw_addr  = '{ADDR_THRESH, ADDR_ZMIN, ADDR_SEED, ADDR_IRQ_ENABLE};
    rw_mask  = '{THRESH_MASK, ZMIN_MASK, SEED_MASK, ENABLE_MASK};
    rw_reset = '{THRESH_RESET, ZMIN_RESET, SEED_RESET, 32'h0};
    ro_addr  = '{ADDR_ID, ADDR_VERSION, ADDR_STATUS, ADDR_LIST0_INFO, ADDR_LIST1_INFO};
    ro_value = '{ID_VALUE, VERSION_VALUE, 32'h0, 32'h0, 32'h0};

    // reset values
    for (int index = 0; index < 5; index++) begin
      expect_reg(ro_addr[index], ro_value[index]);
    end
    expect_reset_values();

    // access times
    for (int index = 0; index < 16; index++) begin
      read_reg(ro_addr[index % 5], data);
      check(access_cycles() >= REG_CYCLES_MIN && access_cycles() <= REG_CYCLES_MAX,
            $sformatf("register read took %0d pclk cycles", access_cycles()));
      read_reg(ADDR_LIST0 + 12'(4 * index), data);
      check(access_cycles() >= LIST_CYCLES_MIN && access_cycles() <= LIST_CYCLES_MAX,
            $sformatf("list read took %0d pclk cycles", access_cycles()));
      write_reg(ADDR_IRQ_ENABLE, 32'h0);
      check(access_cycles() >= REG_CYCLES_MIN && access_cycles() <= REG_CYCLES_MAX,
            $sformatf("register write took %0d pclk cycles", access_cycles()));
    end

    // read-write registers, whole words and single bytes
    for (int index = 0; index < 4; index++) begin
      write_reg(rw_addr[index], 32'hFFFFFFFF);
      expect_reg(rw_addr[index], rw_mask[index]);
      value = $urandom;
      write_reg(rw_addr[index], value);
      expect_reg(rw_addr[index], value & rw_mask[index]);
      for (int lane = 0; lane < 4; lane++) begin
        data = $urandom;
        write_reg(rw_addr[index], data, 4'(1 << lane));
        value[8 * lane +: 8] = data[8 * lane +: 8];
        expect_reg(rw_addr[index], value & rw_mask[index]);
      end
      write_reg(rw_addr[index], rw_reset[index]);
      expect_reg(rw_addr[index], rw_reset[index]);
    end

    // read-only registers ignore writes
    for (int index = 0; index < 5; index++) begin
      logic err;
      bit   done;
      apb_access(1'b1, ro_addr[index], $urandom, 4'hF, data, err, done);
      check(done && !err, $sformatf("write to read-only %h gave pslverr %0d", ro_addr[index], err));
      expect_reg(ro_addr[index], ro_value[index]);
    end
    expect_reset_values();

    // unmapped and unaligned addresses
    foreach (rw_addr[index]) begin
      expect_error(1'b0, rw_addr[index] + 12'h1);
      expect_error(1'b1, rw_addr[index] + 12'h2);
    end
    expect_error(1'b0, 12'h028);
    expect_error(1'b1, 12'h028);
    expect_error(1'b0, 12'h3FC);
    expect_error(1'b1, 12'h100);
    expect_error(1'b0, 12'hC00);
    expect_error(1'b1, 12'hFFC);
    expect_error(1'b0, 12'h803);
    expect_reset_values();

    // interrupt enabled
    write_reg(ADDR_IRQ_ENABLE, 32'h1);
    shadow_enable = 32'h1;
    check(irq == 1'b0, "irq high before any pose");
    send(0);
    while (pending.size() != 0) begin
      @(posedge clk);
      check(irq == 1'b0, "irq high before the pose was sent");
    end
    sent = cycle;
    while (!irq && cycle - sent < longint'(IRQ_DELAY_CYCLES)) begin
      @(posedge clk);
    end
    check(irq == 1'b1, "irq not raised after the pose was sent");
    $display("INFO irq raised %0d cycles after the last pose beat", cycle - sent);
    expect_reg(ADDR_IRQ_STATUS, 32'h1);
    write_reg(ADDR_IRQ_STATUS, 32'hFFFFFFFE);
    expect_reg(ADDR_IRQ_STATUS, 32'h1);
    check(irq == 1'b1, "irq dropped on a write of zero");
    write_reg(ADDR_IRQ_STATUS, 32'h1);
    shadow_irq[0] = 1'b0;
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
    wait_cycles(IRQ_DELAY_CYCLES);
    check(irq == 1'b0, "irq still high after IRQ_STATUS was cleared");
    check_idle();

    // interrupt masked
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    shadow_enable = 32'h0;
    send(0);
    check_idle();
    check(irq == 1'b0, "irq high while disabled");
    write_reg(ADDR_IRQ_ENABLE, 32'h1);
    shadow_enable = 32'h1;
    wait_cycles(IRQ_DELAY_CYCLES);
    check(irq == 1'b1, "irq low after enabling a pending event");
    write_reg(ADDR_IRQ_STATUS, 32'h1);
    shadow_irq[0] = 1'b0;
    wait_cycles(IRQ_DELAY_CYCLES);
    check(irq == 1'b0, "irq high after clearing");

    // configuration captured at problem start
    configure(1);
    fork
      send(1);
      begin
        wait (pending.size() != 0);
        wait_cycles(200);
        write_reg(ADDR_THRESH, 32'h0);
        write_reg(ADDR_SEED, 32'h0);
        write_reg(ADDR_ZMIN, 32'h3FFFF);
        shadow_thresh = 32'h0;
        shadow_seed   = 32'h0;
        shadow_zmin   = 32'h3FFFF;
      end
    join
    check_idle();
    configure(0);
    send(0);
    check_idle();

    // accesses during a core reset held long enough for both
    fork
      core_reset(4.0 * RESET_NS);
      begin
        repeat (5) @(posedge pclk);
        expect_error(1'b0, ADDR_ID, 1'b0);
        expect_error(1'b1, ADDR_IRQ_ENABLE, 1'b0);
      end
    join
    access_after_core_reset();
    expect_reset_values();
    check(irq == 1'b0, "irq high after core reset");

    registers_on_test_clock();
    expect_reset_values();
    test_pose_failed();
    test_refine_stopped();
  endtask

  // ------------------------------------------------------------------
  // Failed-pose interrupt
  // ------------------------------------------------------------------

  typedef enum {LANDED_BEFORE, LANDED_SAME, LANDED_AFTER} landing_t;

  task automatic clear_irq_status();
    write_reg(ADDR_IRQ_STATUS, 32'h7);
    shadow_irq = '0;
  endtask

  task automatic set_enable(input logic [31:0] value);
    write_reg(ADDR_IRQ_ENABLE, value);
    shadow_enable = value;
  endtask

  // irq settles within IRQ_DELAY_CYCLES of a register write
  task automatic expect_irq(input logic expected, input string what);
    wait_cycles(IRQ_DELAY_CYCLES);
    check(irq == expected, $sformatf("irq is %0d with %s", irq, what));
  endtask

  // Edges at which the last beats of `count` poses are accepted, and the
  // first edge at which irq is seen high (-1 if none), watched for `extra`
  // edges after the last pose
  task automatic watch_poses(input int count, input int extra, output longint last_beats [$],
                             output longint irq_rise);
    irq_rise = -1;
    last_beats.delete();
    while (last_beats.size() < count || extra > 0) begin
      @(posedge clk);
      if (irq && irq_rise < 0) begin
        irq_rise = cycle;
      end
      if (last_beats.size() < count) begin
        if (pose_valid && pose_ready && pose_last) begin
          last_beats.push_back(cycle);
        end
      end else begin
        extra--;
      end
    end
  endtask

  // cycles from the end of a send until the pose output offers the pose
  task automatic solve_time(output longint cycles);
    longint start;
    start = cycle;
    while (!pose_valid) begin
      @(posedge clk);
    end
    cycles = cycle - start;
  endtask

  function automatic bit pose_sets(int index, problem_t problem);
    case (index)
      0:       return 1'b1;
      1:       return pose_failed(problem);
      default: return pose_stopped(problem);
    endcase
  endfunction

  // Two problems whose poses leave back to back from a stalled output. The
  // second pose waits in the sequencer while the first is held, so it is
  // loaded, and last_status written, in the cycle after the first is sent.
  // Only IRQ_ENABLE[index] is set: irq must rise for the pose that sets
  // that bit exactly `latency` edges after its last beat, never for the
  // other one.
  task automatic back_to_back(input int first, input int second, input longint second_solve,
                              input longint latency, input int index = 1);
    longint last_beats [$];
    longint irq_rise;
    longint next_offered;
    int     failed;
    clear_irq_status();
    set_enable(32'(1 << index));
    check(irq == 1'b0, "irq high before the back-to-back poses");
    failed = pose_sets(index, '{slot: first, number: 0}) ? 0 : 1;

    ready_percent = 0;
    send(first);
    while (!pose_valid) begin
      @(posedge clk);
    end
    send(second);
    wait_cycles(int'(second_solve));
    check(irq == 1'b0, "irq high while the output was stalled");

    ready_percent = 100;
    watch_poses(2, int'(latency) + 4, last_beats, irq_rise);
    next_offered = last_beats[1] - 3;
    check(next_offered == last_beats[0] + 2,
          $sformatf("second pose offered %0d edges after the first, so it was not waiting",
                    next_offered - last_beats[0]));
    check(irq_rise == last_beats[failed] + latency,
          $sformatf("%s then %s: irq rose at edge %0d, last beats at %0d and %0d, expected %0d",
                    case_name[first], case_name[second], irq_rise, last_beats[0], last_beats[1],
                    last_beats[failed] + latency));
    check_idle();
  endtask

  // A write of 1 to IRQ_STATUS[index] against the sent of a failed pose
  // held on its last beat, which is let go `delay` edges after the write
  // starts. The bench cannot see when the write reaches the core, so irq,
  // enabled for that bit alone and high beforehand, tells: a dip means the
  // write landed before the sent, no change means in its cycle, a fall
  // that stays means after it. A second failed pose waits behind the first
  // so that the next status is loaded in the same cycle.
  task automatic clear_against_sent(input int index, input int delay, input int slot,
                                    output landing_t landing);
    logic [31:0] status;
    bit          written;
    bit          sent;
    bit          fell;
    bit          rose;
    int          done_before;
    hold_beat = 3;
    send(slot);
    send(slot);
    while (!(pose_valid && sink_beat == 3)) begin
      @(posedge clk);
    end
    wait_cycles(200);
    check(irq == 1'b1, $sformatf("irq low before the clear of bit %0d", index));

    written     = 1'b0;
    sent        = 1'b0;
    fell        = 1'b0;
    rose        = 1'b0;
    done_before = poses_done;
    fork
      begin
        write_reg(ADDR_IRQ_STATUS, 32'(1 << index));
        written = 1'b1;
      end
      begin
        wait (apb.busy);
        wait_cycles(delay);
        @(negedge clk);
        hold_beat = -1;
        wait (poses_done == done_before + 1);
        hold_beat = 3;
        wait_cycles(IRQ_DELAY_CYCLES);
        sent = 1'b1;
      end
      while (!(written && sent)) begin
        @(posedge clk);
        if (!irq) begin
          fell = 1'b1;
        end else if (fell) begin
          rose = 1'b1;
        end
      end
    join
    landing = !fell ? LANDED_SAME : rose ? LANDED_BEFORE : LANDED_AFTER;

    read_reg(ADDR_IRQ_STATUS, status);
    shadow_irq        = 3'b011;
    shadow_irq[index] = landing != LANDED_AFTER;
    check(status == {29'b0, shadow_irq},
          $sformatf("clear of bit %0d landing %s: IRQ_STATUS reads %h", index, landing.name(), status));
    check(irq == shadow_irq[index], $sformatf("irq %0d after the clear of bit %0d", irq, index));

    hold_beat = -1;
    wait_idle();
  endtask

  task automatic test_pose_failed();
    longint   last_beats [$];
    longint   irq_rise;
    longint   latency;
    longint   good_solve;
    landing_t landing;
    int       same;
    load_case(0, "small_8");
    load_case(1, "formats_last_1");
    load_case(2, "degenerate_duplicate");
    ready_percent = 100;
    hold_beat     = -1;

    // version
    expect_reg(ADDR_VERSION, VERSION_VALUE);

    // a good pose sets bit 0 alone, a too_few pose both
    clear_irq_status();
    send(0);
    check_idle();
    expect_reg(ADDR_IRQ_STATUS, 32'h1);
    clear_irq_status();
    send(1);
    check_idle();
    expect_reg(ADDR_IRQ_STATUS, 32'h3);

    // each bit clears alone, and only with its strobe
    write_reg(ADDR_IRQ_STATUS, 32'h3, 4'b1110);
    expect_reg(ADDR_IRQ_STATUS, 32'h3);
    write_reg(ADDR_IRQ_STATUS, 32'hFFFFFFFC);
    expect_reg(ADDR_IRQ_STATUS, 32'h3);
    write_reg(ADDR_IRQ_STATUS, 32'h1);
    expect_reg(ADDR_IRQ_STATUS, 32'h2);
    shadow_irq = 3'b010;

    // irq with each enable bit alone, status 2'b10 then 2'b01
    set_enable(32'h1);
    expect_irq(1'b0, "IRQ_STATUS 2 and IRQ_ENABLE 1");
    set_enable(32'h2);
    expect_irq(1'b1, "IRQ_STATUS 2 and IRQ_ENABLE 2");
    write_reg(ADDR_IRQ_STATUS, 32'h2);
    shadow_irq = 3'b000;
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
    expect_irq(1'b0, "IRQ_STATUS cleared and IRQ_ENABLE 2");
    send(1);
    check_idle();
    write_reg(ADDR_IRQ_STATUS, 32'h2);
    shadow_irq = 3'b001;
    expect_reg(ADDR_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "IRQ_STATUS 1 and IRQ_ENABLE 2");
    set_enable(32'h1);
    expect_irq(1'b1, "IRQ_STATUS 1 and IRQ_ENABLE 1");
    set_enable(32'h0);
    expect_irq(1'b0, "IRQ_STATUS 1 and IRQ_ENABLE 0");

    // latency of bit 0 from the last beat of a pose, bit 1 must match it
    set_enable(32'h1);
    clear_irq_status();
    expect_irq(1'b0, "IRQ_STATUS cleared and IRQ_ENABLE 1");
    send(1);
    watch_poses(1, 4, last_beats, irq_rise);
    latency = irq_rise - last_beats[0];
    $display("INFO irq seen %0d edges after the last pose beat", latency);
    check(irq_rise > last_beats[0], "irq high before the last pose beat");
    check(latency == IRQ_SET_EDGES, $sformatf("irq seen %0d edges after the last pose beat", latency));
    check_idle();

    // failed and good poses back to back from a stalled output
    ready_percent = 0;
    send(0);
    solve_time(good_solve);
    ready_percent = 100;
    check_idle();
    $display("INFO small_8 solved in %0d cycles", good_solve);
    back_to_back(0, 1, 400, latency);
    back_to_back(2, 0, good_solve + good_solve / 4 + 1000, latency);

    // set wins over a clear in the cycle of the sent, for each bit
    for (int index = 0; index < 2; index++) begin
      set_enable(32'(1 << index));
      expect_irq(1'b1, $sformatf("IRQ_STATUS 3 and IRQ_ENABLE %0d", 1 << index));
      same = 0;
      for (int pass = 0; pass < 3 && same == 0; pass++) begin
        for (int delay = 0; delay <= 24; delay++) begin
          clear_against_sent(index, delay, 1, landing);
          if (landing == LANDED_SAME) begin
            same++;
            $display("INFO clear of bit %0d in the cycle of the sent at delay %0d", index, delay);
          end else if (same > 0 && landing == LANDED_BEFORE) begin
            break;
          end
        end
      end
      check(same > 0, $sformatf("no clear of IRQ_STATUS[%0d] landed in the cycle of a sent", index));
    end
    check_idle();

    // a core reset clears both bits of both registers
    set_enable(32'h3);
    expect_reg(ADDR_IRQ_STATUS, 32'h3);
    expect_reg(ADDR_IRQ_ENABLE, 32'h3);
    check(irq == 1'b1, "irq low before the core reset");
    core_reset();
    access_after_core_reset();
    expect_reset_values();
    check(irq == 1'b0, "irq high after core reset");
  endtask

  // ------------------------------------------------------------------
  // Refine-stopped interrupt
  // ------------------------------------------------------------------

  task automatic clear_bits(input logic [31:0] value);
    write_reg(ADDR_IRQ_STATUS, value);
    shadow_irq &= ~value[2:0];
  endtask

  task automatic irq_held(input int count, input string what);
    int low;
    low = 0;
    repeat (count) begin
      @(posedge clk);
      low += int'(!irq);
    end
    check(low == 0, $sformatf("irq low in %0d of %0d cycles with %s", low, count, what));
  endtask

  // irq for every IRQ_ENABLE value over bits 0 to 2, IRQ_STATUS standing
  task automatic enable_sweep(input logic [2:0] status);
    check(shadow_irq == status, $sformatf("IRQ_STATUS %0d expected, the bench holds %0d", status, shadow_irq));
    expect_reg(ADDR_IRQ_STATUS, {29'b0, status});
    for (int value = 0; value < 8; value++) begin
      set_enable(32'(value));
      expect_reg(ADDR_IRQ_ENABLE, 32'(value));
      expect_irq(|(status & 3'(value)), $sformatf("IRQ_STATUS %0d and IRQ_ENABLE %0d", status, value));
    end
  endtask

  // A write of 1 to IRQ_STATUS[index] against the fourth beat of a pose of
  // `slot`, which is held until the bench lets it go. The bit is set and
  // enabled alone beforehand, so irq falls in the cycle after the one in
  // which the clear lands and gives that cycle, unless the set wins.
  // lead[half] is the landing cycle less the cycle in which the write
  // starts, as last seen for a start in that half of the clk period. The
  // beat is let go so that the clear lands `aim` cycles after the cycle
  // that takes it, and `offset` returns where it did land.
  task automatic clear_against_accept(input int index, input int slot, input int aim,
                                      inout int lead [2], output int offset);
    bit          readings [longint];
    logic [31:0] status;
    longint      start;
    longint      accepted;
    longint      released;
    longint      landed;
    int          half;
    int          done_before;
    bit          written;
    bit          sent;
    bit          expected;
    hold_beat = 3;
    send(slot);
    while (!(pose_valid && sink_beat == 3)) begin
      @(posedge clk);
    end
    wait_cycles(IRQ_DELAY_CYCLES);
    check(irq == 1'b1, $sformatf("irq low before the clear of bit %0d", index));

    written     = 1'b0;
    sent        = 1'b0;
    accepted    = -1;
    start       = 0;
    half        = 0;
    done_before = poses_done;
    fork
      begin
        write_reg(ADDR_IRQ_STATUS, 32'(1 << index));
        written = 1'b1;
      end
      begin
        real begun;
        wait (apb.busy);
        begun = $realtime;
        start = cycle;
        @(posedge clk);
        half = int'($realtime - begun < period_ns / 2.0);
        do begin
          @(negedge clk);
        end while (cycle < start + longint'(lead[half] - aim - 1));
        hold_beat = -1;
        released  = cycle;
        wait (poses_done == done_before + 1);
        sent = 1'b1;
      end
      begin
        int tail;
        tail = IRQ_DELAY_CYCLES;
        while (tail > 0) begin
          @(posedge clk);
          readings[cycle] = irq;
          if (pose_valid && pose_ready && pose_last) begin
            accepted = cycle;
          end
          if (written && sent) begin
            tail--;
          end
        end
      end
    join
    check(accepted == released + 1,
          $sformatf("fourth beat taken in cycle %0d, let go in cycle %0d", accepted, released));

    // first cycle with irq low after the write started
    landed = -1;
    foreach (readings[at]) begin
      if (at > start && !readings[at] && landed < 0) begin
        landed = at - 1;
      end
    end
    offset = landed < 0 ? 1 : int'(landed - accepted);
    if (landed < 0) begin
      landed = accepted + 1;
    end
    lead[half] = int'(landed - start);

    // Before the accept a clear leaves irq low up to the event cycle, in the
    // event cycle it loses, after it the bit stays clear.
    foreach (readings[at]) begin
      if (at > start) begin
        if (offset == 1) begin
          expected = 1'b1;
        end else if (offset <= 0) begin
          expected = !(at > landed && at <= accepted + 1);
        end else begin
          expected = at <= landed;
        end
        check(readings[at] == expected,
              $sformatf("clear of bit %0d in cycle %0d, fourth beat taken in cycle %0d: irq %0d in cycle %0d",
                        index, landed, accepted, readings[at], at));
      end
    end

    read_reg(ADDR_IRQ_STATUS, status);
    shadow_irq[index] = offset <= 1;
    check(status == {29'b0, shadow_irq},
          $sformatf("clear of bit %0d landing %0d cycles after the accept: IRQ_STATUS reads %h",
                    index, offset, status));
    check(irq == shadow_irq[index], $sformatf("irq %0d after the clear of bit %0d", irq, index));
    wait_idle();
  endtask

  // Clears of IRQ_STATUS[index] aimed at the accept cycle and at the event
  // cycle of poses of `slot`, until each has landed where it was aimed
  task automatic clear_series(input int index, input int slot, inout int lead [2]);
    int offset;
    bit in_accept;
    bit in_event;
    in_accept = 1'b0;
    in_event  = 1'b0;
    set_enable(32'(1 << index));
    for (int attempt = 0; attempt < 8 && !(in_accept && in_event); attempt++) begin
      if (!shadow_irq[index]) begin
        send(slot);
        check_idle();
      end
      clear_against_accept(index, slot, in_accept ? 1 : 0, lead, offset);
      $display("INFO clear of bit %0d aimed at %0d landed %0d cycles after the accept, leads %0d and %0d",
               index, in_accept ? 1 : 0, offset, lead[0], lead[1]);
      in_accept |= offset == 0;
      in_event  |= offset == 1;
    end
    check(in_accept, $sformatf("no clear of IRQ_STATUS[%0d] landed in the accept cycle", index));
    check(in_event, $sformatf("no clear of IRQ_STATUS[%0d] landed in the event cycle", index));
  endtask

  // An APB reset alone, with a register read under way and a stopped pose
  // sent inside it, leaves both registers as they were but for the set
  task automatic apb_reset_with_pose(input int slot);
    logic [31:0] data;
    logic        err;
    bit          done;
    int          done_before;
    int          low;
    hold_beat = 3;
    send(slot);
    while (!(pose_valid && sink_beat == 3)) begin
      @(posedge clk);
    end
    check(irq == 1'b1, "irq low before the APB reset");
    done_before = poses_done;
    low         = 0;
    fork
      apb_access(1'b0, ADDR_IRQ_STATUS, '0, 4'h0, data, err, done);
      begin
        repeat (2) @(posedge pclk);
        random_delay(PCLK_NS);
        apb_reset();
      end
      begin
        wait (presetn == 1'b0);
        @(negedge clk);
        hold_beat = -1;
        wait (poses_done == done_before + 1);
        check(presetn == 1'b0, "stopped pose not sent inside the APB reset");
        wait (presetn == 1'b1);
        wait_cycles(IRQ_DELAY_CYCLES);
      end
      begin
        wait (presetn == 1'b0);
        while (!presetn) begin
          @(posedge clk);
          low += int'(!irq);
        end
      end
    join
    check(low == 0, $sformatf("irq low in %0d cycles of the APB reset", low));
    expect_reg(ADDR_IRQ_ENABLE, shadow_enable & ENABLE_MASK);
  endtask

  // Every bit of IRQ_STATUS and IRQ_ENABLE set, then the core reset, alone
  // or with the APB reset, in the middle of a problem and a register read
  task automatic reset_in_traffic(input int slot, input bit both);
    logic [31:0] data;
    logic        err;
    bit          done;
    bit          completed;
    bit          asserted;
    set_enable(32'h7);
    check(shadow_irq == 3'b111, $sformatf("IRQ_STATUS 7 expected, the bench holds %0d", shadow_irq));
    expect_reg(ADDR_IRQ_STATUS, 32'h7);
    expect_irq(1'b1, "IRQ_STATUS 7 and IRQ_ENABLE 7");
    asserted        = 1'b0;
    reset_both_mode = both;
    fork
      send_problem(slot, 0, case_beats(slot) / 2, completed);
      while (!asserted) begin
        apb_access(1'b0, ADDR_IRQ_STATUS, '0, 4'h0, data, err, done);
        if (done && !asserted) begin
          check(err || data == 32'h7, $sformatf("IRQ_STATUS reads %h before the reset", data));
        end
      end
      begin
        wait (rst_n == 1'b0);
        asserted = 1'b1;
        wait_cycles(2);
        check(irq == 1'b0, "irq high inside the core reset");
      end
    join
    reset_both_mode = 1'b0;
    access_after_core_reset();
    expect_reset_values();
    check(irq == 1'b0, $sformatf("irq high after the %s", both ? "both resets" : "core reset"));
  endtask

  task automatic test_refine_stopped();
    longint last_beats [$];
    longint irq_rise;
    longint stopped_solve;
    int     lead [2];
    load_case(3, "degenerate_two");
    load_case(1, "formats_last_1");
    ready_percent = 100;
    hold_beat     = -1;
    lead          = '{8, 8};
    configure(3);

    // version
    expect_reg(ADDR_VERSION, VERSION_VALUE);
    if (ransac_pkg::NUM_HYP == 32) begin
      expect_reg(ADDR_VERSION, 32'h00010220);
    end

    // A driver of release 2.0 enables every bit and clears with 3, so a
    // stopped pose holds irq high until bit 2 is cleared.
    clear_irq_status();
    set_enable(32'hFFFFFFFF);
    expect_reg(ADDR_IRQ_ENABLE, 32'h7);
    check(irq == 1'b0, "irq high before the stopped pose");
    send(3);
    solve_time(stopped_solve);
    watch_poses(1, 4, last_beats, irq_rise);
    check(irq_rise == last_beats[0] + IRQ_SET_EDGES,
          $sformatf("irq rose at edge %0d, last beat at %0d", irq_rise, last_beats[0]));
    check_idle();
    $display("INFO degenerate_two solved in %0d cycles", stopped_solve);
    expect_reg(ADDR_IRQ_STATUS, 32'h5);
    clear_bits(32'h3);
    expect_reg(ADDR_IRQ_STATUS, 32'h4);
    irq_held(1000, "IRQ_STATUS 4 and IRQ_ENABLE FFFFFFFF");

    // bit 2 clears with its own bit and strobe 0 alone
    write_reg(ADDR_IRQ_STATUS, 32'h4, 4'b1110);
    expect_reg(ADDR_IRQ_STATUS, 32'h4);
    write_reg(ADDR_IRQ_STATUS, 32'hFFFFFFFB);
    expect_reg(ADDR_IRQ_STATUS, 32'h4);
    check(irq == 1'b1, "irq dropped on writes that leave bit 2");
    clear_bits(32'h4);
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
    expect_irq(1'b0, "IRQ_STATUS cleared and IRQ_ENABLE FFFFFFFF");

    // a pose without refine_stopped leaves bit 2 clear
    send(1);
    check_idle();
    expect_reg(ADDR_IRQ_STATUS, 32'h3);

    // irq for each IRQ_ENABLE with each IRQ_STATUS, the APB reset inside
    enable_sweep(3'b011);
    clear_bits(32'h2);
    enable_sweep(3'b001);
    clear_bits(32'h1);
    enable_sweep(3'b000);
    send(1);
    check_idle();
    clear_bits(32'h1);
    enable_sweep(3'b010);
    apb_reset_with_pose(3);
    check_idle();
    enable_sweep(3'b111);
    clear_bits(32'h1);
    enable_sweep(3'b110);
    clear_bits(32'h2);
    enable_sweep(3'b100);
    send(1);
    check_idle();
    clear_bits(32'h2);
    enable_sweep(3'b101);

    // stopped and other poses back to back from a stalled output
    back_to_back(3, 1, 400, IRQ_SET_EDGES, 2);
    back_to_back(1, 3, stopped_solve + stopped_solve / 4 + 1000, IRQ_SET_EDGES, 2);

    // clears in the accept cycle and in the event cycle, for each bit
    clear_series(2, 3, lead);
    clear_series(1, 1, lead);
    clear_series(0, 1, lead);

    // core reset alone, then both resets
    if (!shadow_irq[2]) begin
      send(3);
    end
    send(1);
    check_idle();
    reset_in_traffic(3, 1'b0);
    configure(3);
    send(3);
    send(1);
    check_idle();
    reset_in_traffic(3, 1'b1);
  endtask

  task automatic test_backpressure();
    string  names [6];
    longint slowest;
    longint accepted;
    bit     completed;
    names = '{"small_8", "formats_last_3", "small_16", "small_32", "formats_last_1", "small_64"};
    foreach (names[slot]) begin
      load_case(slot, names[slot]);
    end

    // random gaps and random ready
    ready_percent = 40;
    for (int slot = 0; slot < 6; slot++) begin
      send(slot, 40);
    end
    check_idle();

    // stalled output: three problems are taken, the fourth waits
    slowest = 0;
    for (int index = 1; index < pose_cycles.size(); index++) begin
      if (pose_cycles[index] - pose_cycles[index - 1] > slowest) begin
        slowest = pose_cycles[index] - pose_cycles[index - 1];
      end
    end
    ready_percent = 0;
    send(0, 10);
    send(2, 10);
    send(0, 10);
    accepted = beats_accepted;
    fork
      send_problem(2, 0, -1, completed);
      begin
        wait_cycles(int'(3 * slowest));
        progress();
        check(beats_accepted == accepted, $sformatf("%0d beats of a fourth problem taken while the output was stalled",
                                                    beats_accepted - accepted));
        ready_percent = 60;
      end
    join
    check(completed, "the fourth problem was not taken after the stall");
    check_idle();
  endtask

  // +case=NAME runs one case of the list alone
  task automatic run_cases(input string names [$], input int gap_percent);
    string only;
    if (!$value$plusargs("case=%s", only)) begin
      only = "";
    end
    foreach (names[index]) begin
      if (only != "" && only != names[index]) begin
        continue;
      end
      load_case(index % CASE_SLOTS, names[index]);
      configure(index % CASE_SLOTS);
      clear_irq_status();
      send(index % CASE_SLOTS, gap_percent);
      check_idle();
    end
  endtask

  task automatic test_lists();
    problem_t    first;
    problem_t    second;
    logic [31:0] info;
    bit          cleared;
    load_case(0, "small_32");
    load_case(1, "small_64");
    load_case(2, "small_16");

    send(0);
    check_idle();
    first = list_owner[0];
    check(list_owned[0], "first problem wrote no list");

    // first list read while the second problem runs and writes the other
    send(1);
    while (pending.size() != 0) begin
      check_list(first);
    end
    check_idle();
    second = list_owner[1];

    // the second list read while the third problem overwrites the first
    cleared = 1'b0;
    send(2);
    while (pending.size() != 0) begin
      check_list(second);
      read_reg(ADDR_LIST0_INFO, info);
      if (!info[31]) begin
        cleared = 1'b1;
      end else if (info[23:16] == 8'(first.number)) begin
        check(!cleared, "list 0 valid again with the old problem number");
      end else begin
        check(info[23:16] == 8'(second.number + 1),
              $sformatf("list 0 INFO %h names a problem that did not write it", info));
      end
    end
    check_idle();

    // a list read while the next problem of its parity writes it
    second = list_owner[1];
    send(0);
    while (pending.size() != 0) begin
      check_list(second, 0);
    end
    check_idle();
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("error_limit=%d", error_limit));
    pclk_phase_ns = PCLK_NS * real'($urandom_range(999)) / 1000.0;
    $display("INFO test %s seed %0d clk %0.3f ns pclk %0.1f ns phase %0.3f ns", test_name, seed,
             period_ns, PCLK_NS, pclk_phase_ns);
    clear_core_state();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever begin
          #(PCLK_NS / 2.0);
          if (pclk || !pclk_held) begin
            pclk = ~pclk;
          end
        end
      end
    join_none

    // Both resets from the random start state, released apart. They fall
    // just after time zero, because an asynchronous clear in simulation acts
    // on the falling edge and a level held from time zero has none.
    #(0.01);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    random_delay(PCLK_NS);
    presetn = 1'b1;
    random_delay(PCLK_NS);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    wait_cycles(8);
    progress();

    case (test_name)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "registers":    test_registers();
      "pose_failed":  test_pose_failed();
      "refine_stopped": test_refine_stopped();
      "backpressure": test_backpressure();
      "geometry":     run_cases('{"geometry_translation", "geometry_depth", "geometry_corners"}, 0);
      "formats":      run_cases('{"formats_last_1", "formats_last_2", "formats_last_3", "formats_last_4",
                                  "formats_last_5", "formats_last_6", "formats_1023", "formats_1025"}, 20);
      "ranking":      run_cases('{"ranking_ties", "ranking_invalid", "ranking_winner_10",
                                  "ranking_winner_24"}, 0);
      "degenerate":   run_cases('{"degenerate_collinear", "degenerate_duplicate", "degenerate_two",
                                  "degenerate_centre"}, 0);
      "lists":        test_lists();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check(pending.size() == 0, "poses still pending at the end");
    finish_bench();
  end

endmodule
