// ------------------------------------------------------------------
// gating_tb.sv
// Unit clock gates over several problems with APB traffic
// ------------------------------------------------------------------

module gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Case files and limits
  // ------------------------------------------------------------------

  localparam int          CASES       = 4;
  localparam int          CASE_WORDS  = 1536;
  localparam int          HEADER_WORD = 0;
  localparam int          CONFIG_WORD = 1;
  localparam int          RESULT_WORD = 2;
  localparam int          POSE_WORD   = 4;
  localparam int          LIST_WORD   = 8;
  localparam int          BEAT_WORD   = 264;
  localparam logic [15:0] CASE_MAGIC  = 16'hCA5E;

  localparam real         PERIOD_NS       = 1.000;
  localparam real         PCLK_NS         = 5.0;
  localparam real         INPUT_DELAY_NS  = 0.05;
  localparam int          RESET_CYCLES    = 100;
  localparam int          SETTLE_CYCLES   = 2;
  localparam int          IDLE_CYCLES     = 300;
  localparam int          START_MARGIN    = 200;
  localparam longint      WATCHDOG_CYCLES = 300000;
  localparam int          REPORT_LIMIT    = 5;

  // status word bits that set IRQ_STATUS[1] and [2]
  localparam int          STATUS_NO_HYPOTHESIS  = 1;
  localparam int          STATUS_TOO_FEW        = 2;
  localparam int          STATUS_REFINE_STOPPED = 4;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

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

  localparam logic [31:0] ID_VALUE      = 32'h5241_4E53;
  localparam logic [31:0] VERSION_VALUE = {24'h000102, 8'(ransac_pkg::NUM_HYP)};
  localparam logic [31:0] THRESH_RESET  = 32'h0000_0029;
  localparam logic [31:0] ZMIN_RESET    = 32'h0000_0010;
  localparam logic [31:0] SEED_RESET    = 32'h1ACE_2023;
  localparam logic [31:0] THRESH_MASK   = 32'h0000_FFFF;
  localparam logic [31:0] ZMIN_MASK     = 32'h0003_FFFF;
  localparam logic [31:0] ENABLE_MASK   = 32'h0000_0007;

  // access lengths in pclk cycles, setup phase to completion
  localparam int          REG_CYCLES_MIN  = 5;
  localparam int          REG_CYCLES_MAX  = 8;
  localparam int          LIST_CYCLES_MIN = 6;
  localparam int          LIST_CYCLES_MAX = 9;

  // The bench counts clk cycles on its own, so a register event is taken
  // as seen only this many cycles after the bench saw its cause.
  localparam int          EVENT_MARGIN = 4;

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

  real         pclk_phase_ns;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // pclk runs at a random phase to clk, kept 0.1 ns away from the clk edges
  initial begin
    int offset;
    offset = $urandom_range(999, 1);
    if ((offset % 200) < 20 || (offset % 200) > 180) begin
      offset = (offset + 100) % 1000;
    end
    pclk_phase_ns = PCLK_NS * real'(offset) / 1000.0;
    #(pclk_phase_ns);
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
  // Error log
  // ------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int reported [string];

  function automatic void fail(input string check, input string message);
    errors++;
    if (!reported.exists(check)) begin
      reported[check] = 0;
    end
    if (reported[check] < REPORT_LIMIT) begin
      $display("ERROR %s: %s", check, message);
    end
    reported[check]++;
  endfunction

  function automatic void expect_true(input string check, input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(check, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Gated clock monitor
  // ------------------------------------------------------------------

  // Each cycle's expectation for every gate is taken at the falling edge,
  // when the enable terms are settled, and checked at the next falling
  // edge against the rising edges that the gated clock gave in between.
  // A check is named by the kind of cycle, and its message by the gate.
  typedef enum int {
    EXPECT_NONE,
    EXPECT_RUN,
    EXPECT_STOP
  } expect_t;

  localparam int GATES       = 4;
  localparam int LOAD_GATE   = 0;
  localparam int SOLVER_GATE = 1;
  localparam int SCORE_GATE  = 2;
  localparam int RANK_GATE   = 3;

  localparam string GATE_NAME [GATES] = '{"load_clk", "solver_clk", "score_clk", "rank_clk"};

  longint  cycle        = 0;
  int      gate_edges   [GATES];
  expect_t expectation  [GATES];
  string   check_name   [GATES];
  longint  open_cycles  [GATES];
  longint  up_total     = 0;
  string   phase        = "power-up";
  int      reset_cycles = 0;
  int      up_cycles    = 0;
  bit      in_rounds    = 1'b0;
  bit      in_pass      = 1'b0;
  int      run_cycles   [string];
  int      stop_cycles  [string];

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      gate_edges[gate]  = 0;
      expectation[gate] = EXPECT_NONE;
      check_name[gate]  = "";
      open_cycles[gate] = 0;
    end
  end

  always @(posedge dut.load_clk)   gate_edges[LOAD_GATE]++;
  always @(posedge dut.solver_clk) gate_edges[SOLVER_GATE]++;
  always @(posedge dut.score_clk)  gate_edges[SCORE_GATE]++;
  always @(posedge dut.rank_clk)   gate_edges[RANK_GATE]++;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic void count_cycle(ref int table_of [string], input string key);
    table_of[key] = table_of.exists(key) ? table_of[key] + 1 : 1;
  endfunction

  always @(negedge clk) begin
    string key;

    // the last cycle's expectations
    for (int gate = 0; gate < GATES; gate++) begin
      key = {GATE_NAME[gate], " ", check_name[gate]};
      if (expectation[gate] == EXPECT_RUN) begin
        checks++;
        count_cycle(run_cycles, key);
        if (gate_edges[gate] != 1) begin
          fail(check_name[gate], $sformatf("%s gave %0d edges at the end of cycle %0d (%s), want 1",
                                           GATE_NAME[gate], gate_edges[gate], cycle, phase));
        end
      end else if (expectation[gate] == EXPECT_STOP) begin
        checks++;
        count_cycle(stop_cycles, key);
        if (gate_edges[gate] != 0) begin
          fail(check_name[gate], $sformatf("%s gave %0d edges at the end of cycle %0d (%s), want 0",
                                           GATE_NAME[gate], gate_edges[gate], cycle, phase));
        end
      end
      if (dut.core_rst_n && gate_edges[gate] != 0) begin
        open_cycles[gate]++;
      end
      gate_edges[gate]  = 0;
      expectation[gate] = EXPECT_NONE;
    end
    if (dut.core_rst_n) begin
      up_total++;
    end

    // This cycle's expectations. Out of reset the specification gives a
    // rule for the ranking gate alone, so the other gates are checked in
    // reset only.
    if (!dut.core_rst_n) begin
      up_cycles = 0;
      in_rounds = 1'b0;
      in_pass   = 1'b0;
      reset_cycles++;
      // a gate's latch may hold a closed state for the first edges
      if (reset_cycles > SETTLE_CYCLES) begin
        for (int gate = 0; gate < GATES; gate++) begin
          expectation[gate] = EXPECT_RUN;
          check_name[gate]  = "reset";
        end
      end
    end else begin
      reset_cycles = 0;
      up_cycles++;
      if (dut.rounds_start) begin
        in_rounds = 1'b1;
      end
      if (dut.inlier_start) begin
        in_pass = 1'b1;
      end
      if (in_rounds) begin
        expectation[RANK_GATE] = EXPECT_RUN;
        check_name[RANK_GATE]  = "sort";
        in_rounds              = !dut.rounds_done;
      end else if (in_pass) begin
        expectation[RANK_GATE] = EXPECT_RUN;
        check_name[RANK_GATE]  = "pass";
        in_pass                = !dut.inlier_done;
      end else if (dut.hyp_we) begin
        expectation[RANK_GATE] = EXPECT_RUN;
        check_name[RANK_GATE]  = "wake";
      end else if (up_cycles > SETTLE_CYCLES) begin
        expectation[RANK_GATE] = EXPECT_STOP;
        check_name[RANK_GATE]  = "idle";
      end
    end
  end

  // ------------------------------------------------------------------
  // Power enables of the solver registers
  // ------------------------------------------------------------------

  // These register groups load only with their enable, which saves clock
  // power and changes no output. Every register of a group must hold
  // across each rising edge of its clock at which the enable was low.
  // Registers and enables belong to the solver's gated domain and are
  // steady between its edges, so the bench samples them after the falling
  // edge of clk and checks them a cycle later, if their clock gave an edge.
  localparam int  HOLD_GROUPS    = 7;
  localparam int  FMA_GROUPS     = 6;
  localparam int  STAGES         = 5;
  localparam int  HELD_REGISTERS = 52;
  localparam int  HELD_BITS      = 128;
  localparam real SCRAMBLE_NS    = 0.1;
  localparam real SAMPLE_NS      = 0.2;

  localparam string HOLD_NAME [HOLD_GROUPS] = '{"hold_s1", "hold_s2", "hold_s3", "hold_s4", "hold_s5",
                                                "hold_out", "hold_operands"};

  logic                 hold_enable   [HOLD_GROUPS];
  logic                 stage_valid   [STAGES];
  int                   group_edges   [HOLD_GROUPS];
  logic                 enable_sample [HOLD_GROUPS];
  longint               hold_cycles   [HOLD_GROUPS];
  longint               load_cycles   [HOLD_GROUPS];
  bit                   scramble      [HOLD_GROUPS];
  bit                   held_sampled  = 1'b0;
  logic [HELD_BITS-1:0] held_value    [HELD_REGISTERS];
  logic [HELD_BITS-1:0] held_sample   [HELD_REGISTERS];
  int                   held_group    [HELD_REGISTERS];
  string                held_name     [HELD_REGISTERS];
  int                   held_width    [HELD_REGISTERS];
  logic [63:0]          scramble_state = 64'h2545_F491_4F6C_DD1D;

  assign hold_enable[0] = dut.u_solver.u_fma.en && dut.u_solver.u_fma.in_valid;
  assign hold_enable[1] = dut.u_solver.u_fma.en && dut.u_solver.u_fma.s1_valid;
  assign hold_enable[2] = dut.u_solver.u_fma.en && dut.u_solver.u_fma.s2_valid;
  assign hold_enable[3] = dut.u_solver.u_fma.en && dut.u_solver.u_fma.s3_valid;
  assign hold_enable[4] = dut.u_solver.u_fma.en && dut.u_solver.u_fma.s4_valid;
  assign hold_enable[5] = dut.u_solver.u_fma.en && dut.u_solver.u_fma.s5_valid;
  assign hold_enable[6] = dut.u_solver.ir_valid;

  assign stage_valid[0] = dut.u_solver.u_fma.s1_valid;
  assign stage_valid[1] = dut.u_solver.u_fma.s2_valid;
  assign stage_valid[2] = dut.u_solver.u_fma.s3_valid;
  assign stage_valid[3] = dut.u_solver.u_fma.s4_valid;
  assign stage_valid[4] = dut.u_solver.u_fma.s5_valid;

  initial begin
    for (int group = 0; group < HOLD_GROUPS; group++) begin
      group_edges[group] = 0;
      hold_cycles[group] = 0;
      load_cycles[group] = 0;
      scramble[group]    = 1'b0;
    end
  end

  always @(posedge dut.u_solver.u_fma.clk) begin
    for (int group = 0; group < FMA_GROUPS; group++) begin
      group_edges[group]++;
    end
  end

  always @(posedge dut.u_solver.clk) group_edges[FMA_GROUPS]++;

  // xorshift, apart from $urandom so the APB traffic keeps its sequence
  function automatic logic [HELD_BITS-1:0] scramble_bits();
    logic [HELD_BITS-1:0] value;
    value = '0;
    for (int half = 0; half < 2; half++) begin
      scramble_state ^= scramble_state << 13;
      scramble_state ^= scramble_state >> 7;
      scramble_state ^= scramble_state << 17;
      value = {value[63:0], scramble_state};
    end
    return value;
  endfunction

  always @(negedge clk) begin
    int group;

    // holds across the last edge
    if (held_sampled) begin
      for (group = 0; group < HOLD_GROUPS; group++) begin
        if (group_edges[group] != 0 && enable_sample[group]) begin
          load_cycles[group]++;
        end else if (group_edges[group] != 0) begin
          hold_cycles[group]++;
        end
      end
      for (int index = 0; index < HELD_REGISTERS; index++) begin
        group = held_group[index];
        if (group_edges[group] != 0 && !enable_sample[group]) begin
          checks++;
          if (held_value[index] !== held_sample[index]) begin
            fail(HOLD_NAME[group], $sformatf("%s changed from %0h to %0h at the end of cycle %0d with its enable low (%s)",
                                             held_name[index], held_sample[index], held_value[index], cycle, phase));
          end
        end
      end
    end
    for (group = 0; group < HOLD_GROUPS; group++) begin
      group_edges[group] = 0;
    end

    // A stage's data is dead while its valid bit is low, so the bench
    // overwrites it with random bits. Otherwise the next stage would load
    // the value it already holds, and a group clocked on every edge would
    // pass the hold check. Data still in use would give a wrong pose.
    for (group = 0; group < STAGES; group++) begin
      scramble[group] = !stage_valid[group];
    end

    #(SAMPLE_NS);
    held_sample   = held_value;
    enable_sample = hold_enable;
    held_sampled  = 1'b1;
  end

  // one register: sampled, and scrambled between the check and the sample
  `define HELD_REGISTER(index, group, path) \
    assign held_value[index] = HELD_BITS'($unsigned(dut.u_solver.path)); \
    initial begin \
      held_group[index] = group; \
      held_name[index]  = `"path`"; \
      held_width[index] = $bits(dut.u_solver.path); \
    end \
    always @(negedge clk) begin \
      #(SCRAMBLE_NS); \
      if (scramble[group]) begin \
        dut.u_solver.path = scramble_bits(); \
      end \
    end

  // stage 1
  `HELD_REGISTER(0,  0, u_fma.s1_op)
  `HELD_REGISTER(1,  0, u_fma.s1_multiplicand)
  `HELD_REGISTER(2,  0, u_fma.s1_triple)
  `HELD_REGISTER(3,  0, u_fma.s1_digit_one)
  `HELD_REGISTER(4,  0, u_fma.s1_digit_two)
  `HELD_REGISTER(5,  0, u_fma.s1_digit_three)
  `HELD_REGISTER(6,  0, u_fma.s1_addend)
  `HELD_REGISTER(7,  0, u_fma.s1_a_exponent)
  `HELD_REGISTER(8,  0, u_fma.s1_frame_exponent)
  `HELD_REGISTER(9,  0, u_fma.s1_align_shift)
  `HELD_REGISTER(10, 0, u_fma.s1_addend_trailing)
  `HELD_REGISTER(11, 0, u_fma.s1_a_sign)
  `HELD_REGISTER(12, 0, u_fma.s1_a_zero)
  `HELD_REGISTER(13, 0, u_fma.s1_a_inf)
  `HELD_REGISTER(14, 0, u_fma.s1_a_nan)
  `HELD_REGISTER(15, 0, u_fma.s1_subtract)
  `HELD_REGISTER(16, 0, u_fma.s1_sign)
  `HELD_REGISTER(17, 0, u_fma.s1_special)
  `HELD_REGISTER(18, 0, u_fma.s1_special_value)

  // stage 2
  `HELD_REGISTER(19, 1, u_fma.s2_product_sum)
  `HELD_REGISTER(20, 1, u_fma.s2_product_carry)
  `HELD_REGISTER(21, 1, u_fma.s2_addend_term)
  `HELD_REGISTER(22, 1, u_fma.s2_exponent)
  `HELD_REGISTER(23, 1, u_fma.s2_subtract)
  `HELD_REGISTER(24, 1, u_fma.s2_sign)
  `HELD_REGISTER(25, 1, u_fma.s2_override)
  `HELD_REGISTER(26, 1, u_fma.s2_override_value)

  // stage 3
  `HELD_REGISTER(27, 2, u_fma.s3_sum)
  `HELD_REGISTER(28, 2, u_fma.s3_negated)
  `HELD_REGISTER(29, 2, u_fma.s3_exponent)
  `HELD_REGISTER(30, 2, u_fma.s3_sign)
  `HELD_REGISTER(31, 2, u_fma.s3_override)
  `HELD_REGISTER(32, 2, u_fma.s3_override_value)

  // stage 4
  `HELD_REGISTER(33, 3, u_fma.s4_magnitude)
  `HELD_REGISTER(34, 3, u_fma.s4_leading)
  `HELD_REGISTER(35, 3, u_fma.s4_zero)
  `HELD_REGISTER(36, 3, u_fma.s4_exponent)
  `HELD_REGISTER(37, 3, u_fma.s4_sign)
  `HELD_REGISTER(38, 3, u_fma.s4_override)
  `HELD_REGISTER(39, 3, u_fma.s4_override_value)

  // stage 5
  `HELD_REGISTER(40, 4, u_fma.s5_fraction)
  `HELD_REGISTER(41, 4, u_fma.s5_guard)
  `HELD_REGISTER(42, 4, u_fma.s5_sticky)
  `HELD_REGISTER(43, 4, u_fma.s5_exponent)
  `HELD_REGISTER(44, 4, u_fma.s5_zero)
  `HELD_REGISTER(45, 4, u_fma.s5_sign)
  `HELD_REGISTER(46, 4, u_fma.s5_override)
  `HELD_REGISTER(47, 4, u_fma.s5_override_value)

  // FMA result and solver operands
  `HELD_REGISTER(48, 5, u_fma.out_result)
  `HELD_REGISTER(49, 6, x_a)
  `HELD_REGISTER(50, 6, x_b)
  `HELD_REGISTER(51, 6, x_c)

  `undef HELD_REGISTER

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  typedef struct {
    int slot;
    int number;
  } problem_t;

  // Sizes 8, 32, 64 and 16. The config case runs with its own THRESH,
  // ZMIN and SEED, so the settings change twice while problems run.
  localparam string CASE_NAME [CASES] = '{"small_8", "config", "small_64", "small_16"};

  logic [127:0] case_words [CASES * CASE_WORDS];

  function automatic logic [127:0] word(input int slot, input int index);
    return case_words[slot * CASE_WORDS + index];
  endfunction

  function automatic logic [15:0] case_status(input int slot);
    return word(slot, RESULT_WORD)[15:0];
  endfunction

  function automatic int case_total(input int slot);
    return int'(word(slot, RESULT_WORD)[47:32]);
  endfunction

  function automatic int case_listed(input int slot);
    return int'(word(slot, RESULT_WORD)[63:48]);
  endfunction

  function automatic bit case_has_list(input int slot);
    return word(slot, RESULT_WORD)[64];
  endfunction

  function automatic logic [31:0] case_entry(input int slot, input int index);
    return word(slot, LIST_WORD + index)[31:0];
  endfunction

  // The case files hold problem number 0 in beat 3.
  function automatic logic [63:0] expected_beat(input problem_t problem, input int beat);
    logic [63:0] value;
    value = word(problem.slot, POSE_WORD + beat)[63:0];
    if (beat == 3) begin
      value[63:56] = problem.number[7:0];
    end
    return value;
  endfunction

  function automatic logic [15:0] expected_status(input problem_t problem);
    return expected_beat(problem, 3)[63:48];
  endfunction

  // IRQ_STATUS bits that a pose sets
  function automatic logic [2:0] pose_sets(input problem_t problem);
    logic [15:0] status;
    status = case_status(problem.slot);
    return {status[STATUS_REFINE_STOPPED], status[STATUS_NO_HYPOTHESIS] | status[STATUS_TOO_FEW], 1'b1};
  endfunction

  // ------------------------------------------------------------------
  // Problem source and pose sink
  // ------------------------------------------------------------------

  problem_t sent_problems [$];
  problem_t finished [$];
  int       problems_sent  = 0;
  int       sink_beat      = 0;
  longint   last_progress  = 0;

  // clk cycles at which each pose offered its first beat and was sent
  longint   first_beat_cycle [$];
  longint   sent_cycle [$];

  task automatic send_problem(input int slot);
    int           beats;
    logic [127:0] beat;
    beats = int'(word(slot, HEADER_WORD)[15:0]);
    @(posedge clk);
    for (int index = 0; index < beats; index++) begin
      beat = word(slot, BEAT_WORD + index);
      corr_valid <= 1'b1;
      corr_data  <= beat[79:0];
      corr_last  <= beat[80];
      do begin
        @(posedge clk);
      end while (!corr_ready);
      last_progress = cycle;
    end
    corr_valid <= 1'b0;
    corr_last  <= 1'b0;
    sent_problems.push_back('{slot: slot, number: problems_sent});
    problems_sent++;
  endtask

  always @(posedge clk) begin
    problem_t problem;
    if (pose_valid && pose_ready_in) begin
      last_progress = cycle;
      if (finished.size() == sent_problems.size()) begin
        fail("pose", $sformatf("beat %016h with no problem pending", pose_data));
      end else begin
        problem = sent_problems[finished.size()];
        if (sink_beat == 0) begin
          first_beat_cycle.push_back(cycle);
        end
        if (pose_data !== expected_beat(problem, sink_beat)) begin
          fail("pose", $sformatf("case %s problem %0d beat %0d is %016h, want %016h",
                                 CASE_NAME[problem.slot], problem.number, sink_beat, pose_data,
                                 expected_beat(problem, sink_beat)));
        end
        if (pose_last !== (sink_beat == 3)) begin
          fail("pose", $sformatf("pose_last is %b on beat %0d", pose_last, sink_beat));
        end
        checks++;
        if (sink_beat == 3) begin
          sent_cycle.push_back(cycle);
          finished.push_back(problem);
          sink_beat = 0;
        end else begin
          sink_beat++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Summary
  // ------------------------------------------------------------------

  int apb_counts [string];
  int irq_bits_known = 0;
  int irq_bits_open  = 0;

  string access_kinds [10] = '{"id", "version", "enable", "status", "irq status", "irq clear",
                               "list info", "list entry", "config", "reset value"};

  function automatic void count_access(input string kind);
    apb_counts[kind] = apb_counts.exists(kind) ? apb_counts[kind] + 1 : 1;
  endfunction

  function automatic int group_bits(input int group);
    int bits;
    bits = 0;
    for (int index = 0; index < HELD_REGISTERS; index++) begin
      bits += held_group[index] == group ? held_width[index] : 0;
    end
    return bits;
  endfunction

  function automatic int group_registers(input int group);
    int count;
    count = 0;
    for (int index = 0; index < HELD_REGISTERS; index++) begin
      count += held_group[index] == group ? 1 : 0;
    end
    return count;
  endfunction

  function automatic void finish_bench();
    foreach (run_cycles[name]) begin
      $display("checked %-17s %0d cycles with the gate running", name, run_cycles[name]);
    end
    foreach (stop_cycles[name]) begin
      $display("checked %-17s %0d cycles with the gate stopped", name, stop_cycles[name]);
    end
    $display("checked %0d problems, %0d poses", problems_sent, finished.size());
    foreach (apb_counts[kind]) begin
      $display("checked apb %-13s %0d accesses", kind, apb_counts[kind]);
    end
    $display("checked apb, %0d accesses in all, pclk phase %0.3f ns", apb.accesses, pclk_phase_ns);
    $display("checked irq status bits %0d times, %0d bits read while a pose could change them",
             irq_bits_known, irq_bits_open);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("observed %-10s running in %0d of %0d cycles out of reset", GATE_NAME[gate],
               open_cycles[gate], up_total);
    end
    for (int group = 0; group < HOLD_GROUPS; group++) begin
      $display("checked %-13s %3d bits in %2d registers, %0d edges with the enable low, %0d with it high",
               HOLD_NAME[group], group_bits(group), group_registers(group), hold_cycles[group],
               load_cycles[group]);
    end
    $display("%0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail("watchdog", $sformatf("no beat in or out for %0d cycles (%s)", WATCHDOG_CYCLES, phase));
      finish_bench();
    end
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  longint access_start;
  longint access_end;

  // One access to a listed address, which must complete without error
  // within its length range. The clk cycles around it bound the cycle in
  // which the register block served it.
  task automatic access(input string kind, input logic write, input logic [11:0] addr,
                        input logic [31:0] wdata, output logic [31:0] rdata);
    logic err;
    bit   done;
    bit   timed_out;
    int   length;
    bit   list;
    string direction;
    direction    = "read";
    if (write) begin
      direction = "write";
    end
    access_start = cycle;
    apb.access(write, addr, wdata, 4'hF, rdata, err, done, timed_out);
    access_end = cycle;
    count_access(kind);
    expect_true("apb", done && !timed_out && !err,
                $sformatf("%s of %03h: done %0d, timed out %0d, pslverr %0d (%s)",
                          direction, addr, done, timed_out, err, phase));
    list   = !write && (addr[11] ^ addr[10]);
    length = int'((apb.end_ns - apb.start_ns) / PCLK_NS + 0.5);
    if (list) begin
      expect_true("timing", length >= LIST_CYCLES_MIN && length <= LIST_CYCLES_MAX,
                  $sformatf("list read of %03h took %0d pclk cycles", addr, length));
    end else begin
      expect_true("timing", length >= REG_CYCLES_MIN && length <= REG_CYCLES_MAX,
                  $sformatf("%s of %03h took %0d pclk cycles", direction, addr, length));
    end
  endtask

  task automatic expect_read(input string kind, input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = '1);
    logic [31:0] data;
    access(kind, 1'b0, addr, '0, data);
    expect_true(kind, (data & mask) === (expected & mask),
                $sformatf("%03h reads %08h, want %08h under mask %08h (%s)", addr, data, expected,
                          mask, phase));
  endtask

  task automatic write_read(input string kind, input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] mask);
    logic [31:0] data;
    access(kind, 1'b1, addr, value, data);
    expect_read(kind, addr, value & mask);
  endtask

  // ------------------------------------------------------------------
  // Register expectations from the bench's own events
  // ------------------------------------------------------------------

  // IRQ_STATUS clears written by the bench, as clk cycles around the write
  longint clear_start = 0;
  longint clear_end   = 0;

  function automatic int count_before(ref longint times [$], input longint limit);
    int count;
    count = 0;
    foreach (times[index]) begin
      if (times[index] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  // STATUS[15:8] counts poses sent and STATUS[31:16] holds the status of
  // the pose last handed to the output. Each must lie between what the
  // bench had seen well before the access and what it saw just after it.
  task automatic check_status();
    logic [31:0] data;
    longint      start;
    longint      stop;
    int          done_low;
    int          done_high;
    int          given_low;
    int          given_high;
    bit          matched;
    logic [15:0] last;
    access("status", 1'b0, ADDR_STATUS, '0, data);
    start = access_start;
    stop  = access_end;
    repeat (EVENT_MARGIN) @(posedge clk);
    done_low   = count_before(sent_cycle, start - EVENT_MARGIN);
    done_high  = count_before(sent_cycle, stop + EVENT_MARGIN);
    given_low  = count_before(first_beat_cycle, start - EVENT_MARGIN);
    given_high = count_before(first_beat_cycle, stop + EVENT_MARGIN);
    matched = 1'b0;
    for (int count = done_low; count <= done_high; count++) begin
      matched |= (data[15:8] == 8'(count));
    end
    expect_true("status", matched,
                $sformatf("STATUS[15:8] reads %0d, want %0d to %0d (%s)", data[15:8], done_low,
                          done_high, phase));
    matched = 1'b0;
    for (int count = given_low; count <= given_high; count++) begin
      last = count == 0 ? 16'h0000 : expected_status(sent_problems[count - 1]);
      matched |= (data[31:16] == last);
    end
    expect_true("status", matched,
                $sformatf("STATUS[31:16] reads %04h, not the status of poses %0d to %0d (%s)",
                          data[31:16], given_low - 1, given_high - 1, phase));
  endtask

  // Each bit of IRQ_STATUS is checked where the bench can know it: 0 when
  // every pose that sets it was sent well before the last clear, 1 when
  // such a pose was sent after the last clear and well before the read.
  // The expectation is returned with a flag telling whether every bit was
  // known.
  task automatic check_irq_status(output logic [2:0] expected, output bit known_all);
    logic [31:0] data;
    bit          known;
    longint      start;
    longint      latest;
    access("irq status", 1'b0, ADDR_IRQ_STATUS, '0, data);
    start     = access_start;
    known_all = 1'b1;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      latest = -1;
      foreach (finished[index]) begin
        if (pose_sets(finished[index])[bit_index]
            && sent_cycle[index] + 2 + EVENT_MARGIN <= start) begin
          latest = sent_cycle[index];
        end
      end
      expected[bit_index] = 1'b0;
      known               = 1'b1;
      if (latest >= clear_end + EVENT_MARGIN) begin
        expected[bit_index] = 1'b1;
      end else begin
        foreach (finished[index]) begin
          if (pose_sets(finished[index])[bit_index]
              && sent_cycle[index] + 2 + EVENT_MARGIN > clear_start) begin
            known = 1'b0;
          end
        end
      end
      if (known) begin
        irq_bits_known++;
      end else begin
        irq_bits_open++;
      end
      if (known) begin
        expect_true("irq", data[bit_index] == expected[bit_index],
                    $sformatf("IRQ_STATUS[%0d] reads %0d, want %0d (%s)", bit_index, data[bit_index],
                              expected[bit_index], phase));
      end
      known_all &= known;
    end
    expect_true("irq", data[31:3] == '0, $sformatf("IRQ_STATUS reads %08h (%s)", data, phase));
  endtask

  task automatic clear_irq_status();
    logic [31:0] data;
    clear_start = cycle;
    access("irq clear", 1'b1, ADDR_IRQ_STATUS, 32'h7, data);
    clear_end = cycle;
  endtask

  // A list is read between two reads of its INFO word, which must both
  // show it valid for the problem that wrote it.
  task automatic check_list(input problem_t problem, input bit every_entry);
    logic [11:0] info_addr;
    logic [11:0] base;
    logic [31:0] info;
    logic [31:0] entry;
    int          list;
    int          listed;
    int          index;
    list      = problem.number % 2;
    info_addr = list == 0 ? ADDR_LIST0_INFO : ADDR_LIST1_INFO;
    base      = list == 0 ? ADDR_LIST0 : ADDR_LIST1;
    listed    = case_listed(problem.slot);
    info      = {1'b1, 7'b0, problem.number[7:0], 5'b0, case_total(problem.slot)[10:0]};
    expect_read("list info", info_addr, info);
    for (int count = 0; count < (every_entry ? listed : 4) && listed > 0; count++) begin
      index = every_entry ? count : $urandom_range(listed - 1, 0);
      access("list entry", 1'b0, base + 12'(4 * index), '0, entry);
      expect_true("list", entry === case_entry(problem.slot, index),
                  $sformatf("list %0d entry %0d of case %s reads %08h, want %08h (%s)", list, index,
                            CASE_NAME[problem.slot], entry, case_entry(problem.slot, index), phase));
    end
    expect_read("list info", info_addr, info);
  endtask

  // ------------------------------------------------------------------
  // APB traffic while problems run
  // ------------------------------------------------------------------

  // The sequence hands configuration writes to the traffic, so that one
  // process alone drives the APB master.
  bit          traffic_stop   = 1'b0;
  bit          traffic_done   = 1'b0;
  bit          config_request = 1'b0;
  logic [31:0] config_value [3];
  logic [2:0]  enable_shadow = 3'b000;
  int          lists_seen    = 0;

  task automatic traffic();
    logic [31:0] data;
    logic [2:0]  irq_bits;
    bit          irq_known;
    int          kind;
    int          round;
    round = 0;
    while (!traffic_stop || lists_seen < finished.size()) begin
      if (config_request) begin
        write_read("config", ADDR_THRESH, config_value[0], THRESH_MASK);
        write_read("config", ADDR_ZMIN, config_value[1], ZMIN_MASK);
        write_read("config", ADDR_SEED, config_value[2], '1);
        config_request = 1'b0;
      end else if (lists_seen < finished.size()) begin
        // the latest pose's list, in full once
        lists_seen = finished.size();
        if (case_has_list(finished[lists_seen - 1].slot)) begin
          check_list(finished[lists_seen - 1], 1'b1);
        end
      end else begin
        kind = $urandom_range(9, 0);
        case (kind)
          0: expect_read("id", ADDR_ID, ID_VALUE);
          1, 2: expect_read("version", ADDR_VERSION, VERSION_VALUE);
          3: begin
            // read-only, so the write is ignored without an error
            access("version", 1'b1, ADDR_VERSION, $urandom, data);
            expect_read("version", ADDR_VERSION, VERSION_VALUE);
          end
          4, 5: begin
            enable_shadow = 3'($urandom);
            write_read("enable", ADDR_IRQ_ENABLE, 32'(enable_shadow), ENABLE_MASK);
          end
          6: check_status();
          7: check_irq_status(irq_bits, irq_known);
          8: begin
            if (round % 3 == 0) begin
              clear_irq_status();
            end
            check_irq_status(irq_bits, irq_known);
          end
          default: begin
            // the finished list again, while the next problem may write the other one
            if (finished.size() > 0 && case_has_list(finished[$].slot)) begin
              check_list(finished[$], 1'b0);
            end else begin
              check_status();
            end
          end
        endcase
        round++;
      end
      repeat ($urandom_range(12, 0)) @(posedge pclk);
    end
    traffic_done = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic reset_block(input string name);
    phase = name;
    #(PERIOD_NS * 0.3);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  initial begin
    logic [127:0] setting;
    logic [31:0]  shadow [3];
    logic [2:0]   irq_bits;
    bit           irq_known;

    for (int slot = 0; slot < CASES; slot++) begin
      $readmemh({"tests/cases/", CASE_NAME[slot], ".hex"}, case_words, slot * CASE_WORDS);
      if (word(slot, HEADER_WORD)[127:112] != CASE_MAGIC
          || int'(word(slot, HEADER_WORD)[111:104]) != ransac_pkg::NUM_HYP) begin
        $display("ERROR case: %s is not a case for NUM_HYP %0d", CASE_NAME[slot], ransac_pkg::NUM_HYP);
        $display("GATING FAIL");
        $finish;
      end
    end

    // reset from power-up, then a quiet block under APB traffic
    reset_block("first reset");
    last_progress = cycle;
    phase = "idle after reset";
    fork
      traffic();
    join_none
    repeat (IDLE_CYCLES) @(posedge clk);

    // The problems follow each other, each loaded while the one before
    // runs. New settings are written while the problem before runs, after
    // it has taken its own, so each pose shows that the running problem
    // kept the settings it started with.
    phase      = "problems";
    pose_ready = 1'b1;
    shadow     = '{THRESH_RESET, ZMIN_RESET, SEED_RESET};
    for (int slot = 0; slot < CASES; slot++) begin
      setting = word(slot, CONFIG_WORD);
      if (setting[31:0] != shadow[0] || setting[63:32] != shadow[1] || setting[95:64] != shadow[2]) begin
        if (slot > 0) begin
          while (finished.size() < slot - 1 || problems_sent < slot) begin
            @(posedge clk);
          end
          repeat (START_MARGIN) @(posedge clk);
        end
        config_value   = '{setting[31:0], setting[63:32], setting[95:64]};
        config_request = 1'b1;
        while (config_request) begin
          @(posedge clk);
        end
        shadow = config_value;
      end
      send_problem(slot);
    end
    while (finished.size() < CASES) begin
      @(posedge clk);
    end

    // the last list is read before the traffic stops
    phase        = "idle after the poses";
    traffic_stop = 1'b1;
    while (!traffic_done) @(posedge clk);
    check_irq_status(irq_bits, irq_known);
    expect_true("irq", irq_known && irq == |(irq_bits & enable_shadow),
                $sformatf("irq is %0d with IRQ_STATUS %03b (known %0d) and IRQ_ENABLE %03b", irq,
                          irq_bits, irq_known, enable_shadow));

    // settings that the reset must clear
    write_read("config", ADDR_THRESH, 32'h0000_1234, THRESH_MASK);
    write_read("config", ADDR_ZMIN, 32'h0000_0777, ZMIN_MASK);
    write_read("config", ADDR_SEED, 32'h0BAD_F00D, '1);
    write_read("enable", ADDR_IRQ_ENABLE, 32'h7, ENABLE_MASK);
    repeat (IDLE_CYCLES) @(posedge clk);

    // a reset that must open every closed gate and restore the registers
    reset_block("reset from idle");
    phase = "idle after the second reset";
    repeat (SETTLE_CYCLES + 2) @(posedge clk);
    expect_read("reset value", ADDR_ID, ID_VALUE);
    expect_read("reset value", ADDR_VERSION, VERSION_VALUE);
    expect_read("reset value", ADDR_THRESH, THRESH_RESET);
    expect_read("reset value", ADDR_ZMIN, ZMIN_RESET);
    expect_read("reset value", ADDR_SEED, SEED_RESET);
    expect_read("reset value", ADDR_STATUS, 32'h0);
    expect_read("reset value", ADDR_IRQ_STATUS, 32'h0);
    expect_read("reset value", ADDR_IRQ_ENABLE, 32'h0);
    expect_read("reset value", ADDR_LIST0_INFO, 32'h0);
    expect_read("reset value", ADDR_LIST1_INFO, 32'h0);
    expect_true("irq", irq == 1'b0, "irq is 1 after the reset");
    repeat (IDLE_CYCLES) @(posedge clk);

    // every kind of cycle, problem and access must have been seen
    if (!run_cycles.exists("rank_clk sort") || !run_cycles.exists("rank_clk pass")
        || !run_cycles.exists("rank_clk wake") || !stop_cycles.exists("rank_clk idle")) begin
      fail("coverage", "a kind of ranking cycle was never checked");
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (!run_cycles.exists({GATE_NAME[gate], " reset"})) begin
        fail("coverage", $sformatf("%s was never checked in reset", GATE_NAME[gate]));
      end
    end
    for (int group = 0; group < HOLD_GROUPS; group++) begin
      if (hold_cycles[group] == 0 || load_cycles[group] == 0) begin
        fail("coverage", $sformatf("%s saw %0d edges with the enable low and %0d with it high",
                                   HOLD_NAME[group], hold_cycles[group], load_cycles[group]));
      end
    end
    if (finished.size() != CASES) begin
      fail("coverage", $sformatf("%0d of %0d poses received", finished.size(), CASES));
    end
    foreach (access_kinds[index]) begin
      if (!apb_counts.exists(access_kinds[index])) begin
        fail("coverage", $sformatf("no %s access was made", access_kinds[index]));
      end
    end
    finish_bench();
  end

endmodule
