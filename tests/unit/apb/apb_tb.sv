// ------------------------------------------------------------------
// apb_tb.sv
// Register crossing testbench against the register model
// ------------------------------------------------------------------

// Release 1.2: the script (tests/unit/apb/csr_script.py on model/csr.py)
// gives each pose sent a status word, and pose_sent_failed follows its
// no_hypothesis and too_few bits. Directed steps then check IRQ_STATUS[1]
// and IRQ_ENABLE[1] cycle by cycle: the set by a failed pose, each bit's
// write-one-to-clear alone, a set and a clear in the same cycle (set wins),
// irq for each enable bit, the core reset and VERSION.

// Release 2.1: pose_sent_stopped follows bit 4 of the status word
// (refine_stopped). Directed steps check IRQ_STATUS[2] and IRQ_ENABLE[2]
// the same way, irq for every pair of status and enable values over bits
// 0 to 2, a driver that writes 0xFFFFFFFF to IRQ_ENABLE, and both resets.

`timescale 1ps / 1ps

module apb_tb;

  // ------------------------------------------------------------------
  // random numbers and settings
  // ------------------------------------------------------------------

  int unsigned state = 32'h1234_5678;
  int unsigned seed;
  int          errors = 0;
  int          checks = 0;
  string       script_file;
  string       lists_file;
  int          script_length;
  int          sweep_points;
  int          pclk_half;
  int          pclk_offset;
  int          long_stall_percent = 0;

  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $error("%0t ps: %s", $time, message);
    end
  endtask

  // ------------------------------------------------------------------
  // clocks
  // ------------------------------------------------------------------

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    void'(random32());
    pclk_half   = 2500 + random_range(-7, 7);
    pclk_offset = random_range(0, 4999);
  end

  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  initial begin
    #1;
    #(pclk_offset);
    forever begin
      #(pclk_half) pclk = 1'b1;
      #(pclk_half) pclk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // design
  // ------------------------------------------------------------------

  logic         rst_pin_n   = 1'b1;
  logic         presetn_pin = 1'b1;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         apb_clock;

  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [11:0]  paddr   = '0;
  logic [31:0]  pwdata  = '0;
  logic [3:0]   pstrb   = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         req_valid;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_strb;
  logic         resp_valid;
  logic [31:0]  resp_rdata;
  logic         resp_err;

  logic [15:0]  cfg_thresh;
  logic [17:0]  cfg_zmin;
  logic [31:0]  cfg_seed;
  logic         busy          = 1'b0;
  logic [1:0]   buf_full      = '0;
  logic [15:0]  last_status   = '0;
  logic         pose_sent     = 1'b0;
  logic         pose_failed   = 1'b0;
  logic         pose_stopped  = 1'b0;
  logic         pose_sent_in;
  logic         pose_sent_failed;
  logic         pose_sent_stopped;
  logic [1:0]   list_valid    = '0;
  logic [7:0]   list0_problem = '0;
  logic [7:0]   list1_problem = '0;
  logic [10:0]  list0_total   = '0;
  logic [10:0]  list1_total   = '0;
  logic         list_re;
  logic         list_sel;
  logic [7:0]   list_raddr;
  logic         list_rvalid;
  logic [31:0]  list_rdata;
  logic         irq;

  ransac_clock_mux u_clock_mux (
    .pclk      (pclk),
    .clk       (clk),
    .test_mode (1'b0),
    .clk_out   (apb_clock)
  );

  ransac_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_pin_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  ransac_reset_sync u_apb_reset (
    .clk       (apb_clock),
    .arst_n    (presetn_pin),
    .test_mode (1'b0),
    .rst_n     (apb_rst_n)
  );

  ransac_cdc u_cdc (
    .pclk        (apb_clock),
    .presetn     (apb_rst_n),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_pstrb   (pstrb),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .resp_valid  (resp_valid),
    .resp_rdata  (resp_rdata),
    .resp_err    (resp_err)
  );

  ransac_csr u_csr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strb      (req_strb),
    .resp_valid    (resp_valid),
    .resp_rdata    (resp_rdata),
    .resp_err      (resp_err),
    .cfg_thresh    (cfg_thresh),
    .cfg_zmin      (cfg_zmin),
    .cfg_seed      (cfg_seed),
    .busy          (busy),
    .buf_full      (buf_full),
    .last_status   (last_status),
    .pose_sent     (pose_sent_in),
    .pose_sent_failed (pose_sent_failed),
    .pose_sent_stopped (pose_sent_stopped),
    .list_valid    (list_valid),
    .list0_problem (list0_problem),
    .list1_problem (list1_problem),
    .list0_total   (list0_total),
    .list1_total   (list1_total),
    .list_re       (list_re),
    .list_sel      (list_sel),
    .list_raddr    (list_raddr),
    .list_rvalid   (list_rvalid),
    .list_rdata    (list_rdata),
    .irq           (irq)
  );

  // ------------------------------------------------------------------
  // poses sent
  // ------------------------------------------------------------------

  localparam logic [11:0] A_VERSION    = 12'h004;
  localparam logic [11:0] A_IRQ_STATUS = 12'h018;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h01C;

  // status word bits that mark a failed pose
  localparam int NO_HYPOTHESIS = 1;
  localparam int TOO_FEW       = 2;
  localparam int REFINE_STOPPED = 4;

  // With collide set, a pose is also sent in the very cycle in which a
  // write to IRQ_STATUS reaches the register block, failed or stopped as
  // collide_failed and collide_stopped say; collisions counts those cycles.
  bit collide         = 1'b0;
  bit collide_failed  = 1'b0;
  bit collide_stopped = 1'b0;
  int collisions     = 0;
  logic collision;

  assign collision        = collide && req_valid && req_write && req_addr == A_IRQ_STATUS;
  assign pose_sent_in     = pose_sent || collision;
  assign pose_sent_failed = (pose_sent && pose_failed) || (collision && collide_failed);
  assign pose_sent_stopped = (pose_sent && pose_stopped) || (collision && collide_stopped);

  always @(posedge clk) begin
    if (collision) begin
      collisions = collisions + 1;
    end
  end

  // ------------------------------------------------------------------
  // inlier list store, read port 1
  // ------------------------------------------------------------------

  logic [31:0] list_memory [0:511];
  logic        list_busy = 1'b0;
  int          list_wait = 0;
  logic [8:0]  list_index;

  // Most reads return after a few cycles. Some stall for hundreds of cycles,
  // as a read of the list that the inlier pass is writing can.
  always @(posedge clk) begin
    list_rvalid <= 1'b0;
    if (!core_rst_n) begin
      list_busy <= 1'b0;
    end else if (list_re) begin
      check(!list_busy, "list read issued while one is outstanding");
      list_busy  <= 1'b1;
      list_index <= {list_sel, list_raddr};
      if (random_range(1, 100) <= long_stall_percent) begin
        list_wait <= random_range(100, 400);
      end else begin
        list_wait <= random_range(0, 4);
      end
    end else if (list_busy && list_wait == 0) begin
      list_rvalid <= 1'b1;
      list_rdata  <= list_memory[list_index];
      list_busy   <= 1'b0;
    end else if (list_busy) begin
      list_wait <= list_wait - 1;
    end
  end

  // ------------------------------------------------------------------
  // protocol monitors
  // ------------------------------------------------------------------

  int outstanding = 0;

  // one response for every request, none without one
  always @(posedge clk) begin
    if (!core_rst_n) begin
      outstanding <= 0;
    end else begin
      if (req_valid) begin
        check(outstanding == 0, "request to the registers while one is outstanding");
      end
      if (resp_valid) begin
        check(outstanding == 1 || req_valid, "response without a request");
      end
      outstanding <= outstanding + int'(req_valid) - int'(resp_valid);
    end
  end

  // Four-phase order and held command on the pclk side, sampled mid-cycle:
  // a request that rose at an edge must have seen the acknowledge low in the
  // cycle before it.
  logic         request_before     = 1'b0;
  logic         acknowledge_before = 1'b0;
  logic [48:0]  command_before;
  logic [48:0]  command_now;

  always @(negedge apb_clock) begin
    command_now = {u_cdc.command_write, u_cdc.command_addr, u_cdc.command_wdata, u_cdc.command_strb};
    if (u_cdc.request && !request_before) begin
      check(!acknowledge_before, "request raised before the acknowledge fell");
    end
    if (u_cdc.request && request_before) begin
      check(command_now == command_before, "command changed while the request was up");
    end
    request_before     = u_cdc.request;
    acknowledge_before = u_cdc.acknowledge_seen;
    command_before     = command_now;
  end

  // both synchronizers assert at once, and no transfer completes while the
  // APB side is in reset
  always @(negedge presetn_pin) begin
    #10;
    check(!apb_rst_n, "APB reset not asserted just after presetn fell");
    check(!pready, "apb_pready high just after presetn fell");
  end

  always @(negedge rst_pin_n) begin
    #10;
    check(!core_rst_n, "core reset not asserted just after rst_n fell");
  end

  always @(posedge apb_clock) begin
    if (!presetn_pin) begin
      check(!pready, "apb_pready high while presetn is low");
    end
  end

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  bit apb_reset_seen = 1'b0;

  always @(negedge presetn_pin) begin
    apb_reset_seen = 1'b1;
  end

  // Called and left 100 ps after a rising pclk edge. The transfer completes at
  // the rising edge after a cycle with pready, unless presetn fell in between.
  // With abandon set, a transfer hit by presetn is dropped as a master in
  // reset would drop it.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, input int gap, input bit abandon,
                            output logic [31:0] rdata, output bit err, output int cycles,
                            output bit abandoned);
    bit ready_seen;
    abandoned = 1'b0;
    repeat (gap) begin
      psel    = 1'b0;
      penable = 1'b0;
      @(posedge pclk);
      #100;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    pstrb   = write ? strb : 4'd0;
    cycles  = 1;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    forever begin
      apb_reset_seen = 1'b0;
      @(negedge pclk);
      ready_seen = pready;
      rdata      = prdata;
      err        = pslverr;
      cycles     = cycles + 1;
      @(posedge pclk);
      #100;
      if (abandon && (apb_reset_seen || !presetn_pin)) begin
        abandoned = 1'b1;
        break;
      end
      if (ready_seen && !apb_reset_seen) begin
        break;
      end
      if (cycles > 20000) begin
        check(1'b0, $sformatf("APB access to 0x%03h never completed", addr));
        break;
      end
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  localparam int RESET_PS = 80000;

  // state encodings of the crossing
  localparam int P_IDLE = 0;
  localparam int P_PEND = 1;
  localparam int C_IDLE = 0;
  localparam int C_ACK  = 2;

  // Both handshakes must have cleared before a reset of the minimum length
  // ends. After an APB reset the core side may still wait for the response
  // of a withdrawn request, with no acknowledge.
  task automatic check_cleared(input bit core, input bit apb);
    check(!u_cdc.request, "request still up at the end of the reset");
    check(!u_cdc.request_seen, "synchronized request still up at the end of the reset");
    check(!u_cdc.acknowledge, "acknowledge still up at the end of the reset");
    check(!u_cdc.acknowledge_seen, "synchronized acknowledge still up at the end of the reset");
    if (core) begin
      check(u_cdc.core_state == C_IDLE, "core side not idle at the end of the core reset");
      check(!u_cdc.core_up, "pclk side does not see the core reset");
      check(u_cdc.apb_state == P_IDLE || u_cdc.apb_state == P_PEND,
            "APB side still waits for a response at the end of the core reset");
    end
    if (apb) begin
      check(u_cdc.apb_state == P_IDLE, "APB side not idle at the end of the APB reset");
      check(u_cdc.core_state != C_ACK, "core side acknowledges a withdrawn request");
    end
  endtask

  // ------------------------------------------------------------------
  // model script
  // ------------------------------------------------------------------

  localparam int OP_READ       = 0;
  localparam int OP_WRITE      = 1;
  localparam int OP_INPUTS     = 2;
  localparam int OP_SENT       = 3;
  localparam int OP_CORE_RESET = 4;
  localparam int OP_APB_RESET  = 5;

  logic [191:0] script [0:8191];

  int register_min = 1000000;
  int register_max = 0;
  int list_min     = 1000000;
  int list_max     = 0;
  int back_to_back = 0;

  // the core sends poses only after its own reset has ended; a pose whose
  // status word has no_hypothesis or too_few set is a failed pose
  task automatic pulse_sent(input logic [15:0] status = 16'd0);
    wait (core_rst_n === 1'b1);
    @(negedge clk);
    pose_sent   = 1'b1;
    pose_failed = status[NO_HYPOTHESIS] || status[TOO_FEW];
    pose_stopped = status[REFINE_STOPPED];
    @(negedge clk);
    pose_sent   = 1'b0;
    pose_failed = 1'b0;
    pose_stopped = 1'b0;
  endtask

  int reset_error_max = 0;

  // An access made while the core is in reset must fail, well before the
  // reset of minimum length ends.
  task automatic core_reset(input int length);
    logic [31:0] rdata;
    bit          err;
    int          cycles;
    bit          abandoned;
    longint      start;

    @(posedge pclk);
    #(random_range(0, 4999));
    rst_pin_n = 1'b0;
    start     = $time;
    #(random_range(0, 20000));
    @(posedge pclk);
    #100;
    apb_access(1'b0, 12'h000, 32'd0, 4'd0, 0, 1'b0, rdata, err, cycles, abandoned);
    check(err && rdata == 32'd0, "access during the core reset did not fail");
    reset_error_max = (cycles > reset_error_max) ? cycles : reset_error_max;
    check($time - start < longint'(length), "access during the core reset outlasted the reset");
    if ($time - start < longint'(length)) begin
      #(longint'(length) - ($time - start));
    end
    check_cleared(1'b1, 1'b0);
    rst_pin_n = 1'b1;
    @(posedge pclk);
    #100;
  endtask

  task automatic apb_reset(input int length);
    @(posedge pclk);
    #(random_range(0, 4999));
    presetn_pin = 1'b0;
    #(length);
    check_cleared(1'b0, 1'b1);
    presetn_pin = 1'b1;
    @(posedge pclk);
    #100;
  endtask

  task automatic run_script();
    logic [191:0] line;
    int           op;
    logic [11:0]  addr;
    logic [31:0]  wdata;
    logic [3:0]   strb;
    logic [31:0]  expect_rdata;
    bit           expect_err;
    bit           expect_irq;
    logic [31:0]  rdata;
    bit           err;
    int           cycles;
    bit           abandoned;
    int           gap;

    for (int step = 0; step < script_length; step++) begin
      line         = script[step];
      op           = int'(line[191:188]);
      addr         = line[187:176];
      wdata        = line[175:144];
      strb         = line[143:140];
      expect_rdata = line[139:108];
      expect_err   = line[107];
      expect_irq   = line[106];
      gap          = (random_range(0, 1) == 0) ? 0 : random_range(1, 3);
      case (op)
        OP_READ: begin
          apb_access(1'b0, addr, 32'd0, 4'd0, gap, 1'b0, rdata, err, cycles, abandoned);
          check(rdata === expect_rdata && err == expect_err,
                $sformatf("step %0d: read 0x%03h gave %08h err %0d, expected %08h err %0d",
                          step, addr, rdata, err, expect_rdata, expect_err));
          if (!expect_err && addr == 12'h008) begin
            check(cfg_thresh == rdata[15:0], "cfg_thresh differs from THRESH");
          end
          if (!expect_err && addr == 12'h00C) begin
            check(cfg_zmin == rdata[17:0], "cfg_zmin differs from ZMIN");
          end
          if (!expect_err && addr == 12'h010) begin
            check(cfg_seed == rdata, "cfg_seed differs from SEED");
          end
        end
        OP_WRITE: begin
          apb_access(1'b1, addr, wdata, strb, gap, 1'b0, rdata, err, cycles, abandoned);
          check(err == expect_err,
                $sformatf("step %0d: write 0x%03h gave err %0d, expected %0d", step, addr, err, expect_err));
        end
        OP_INPUTS: begin
          @(negedge clk);
          busy          = line[0];
          buf_full      = line[2:1];
          last_status   = line[18:3];
          list_valid    = line[20:19];
          list0_problem = line[28:21];
          list1_problem = line[36:29];
          list0_total   = line[47:37];
          list1_total   = line[58:48];
          cycles        = 0;
        end
        OP_SENT: begin
          pulse_sent(line[15:0]);
          repeat (2) @(posedge clk);
          cycles = 0;
        end
        OP_CORE_RESET: begin
          core_reset(RESET_PS + random_range(0, 20000));
          cycles = 0;
        end
        default: begin
          apb_reset(RESET_PS + random_range(0, 20000));
          cycles = 0;
        end
      endcase
      check(irq == expect_irq, $sformatf("step %0d: irq %0d, expected %0d", step, irq, expect_irq));
      if ((op == OP_READ || op == OP_WRITE) && !expect_err && addr < 12'h400 && long_stall_percent == 0) begin
        register_min = (cycles < register_min) ? cycles : register_min;
        register_max = (cycles > register_max) ? cycles : register_max;
        if (gap == 0) begin
          back_to_back = back_to_back + 1;
        end
      end
      if (op == OP_READ && !expect_err && addr >= 12'h400 && long_stall_percent == 0) begin
        list_min = (cycles < list_min) ? cycles : list_min;
        list_max = (cycles > list_max) ? cycles : list_max;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // failed-pose interrupt, directed
  // ------------------------------------------------------------------

  int failed_steps = 0;

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    bit          err;
    int          cycles;
    bit          abandoned;
    apb_access(1'b1, addr, data, strb, 0, 1'b0, rdata, err, cycles, abandoned);
    check(!err, $sformatf("write 0x%03h failed", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected,
                             input string what);
    logic [31:0] rdata;
    bit          err;
    int          cycles;
    bit          abandoned;
    apb_access(1'b0, addr, 32'd0, 4'd0, 0, 1'b0, rdata, err, cycles, abandoned);
    failed_steps = failed_steps + 1;
    check(!err && rdata === expected,
          $sformatf("%s: read 0x%03h gave %08h err %0d, expected %08h", what, addr, rdata, err,
                    expected));
  endtask

  // irq is a register: it settles on the edge after a write lands
  task automatic expect_irq(input logic expected, input string what);
    repeat (2) @(posedge clk);
    #1;
    failed_steps = failed_steps + 1;
    check(irq === expected, $sformatf("%s: irq %0d, expected %0d", what, irq, expected));
  endtask

  // A pose in one cycle; irq, enabled for the bits in enable, follows on
  // the same edge as IRQ_STATUS and not before.
  task automatic sent_irq(input logic [15:0] status, input logic expected, input string what);
    wait (core_rst_n === 1'b1);
    @(negedge clk);
    pose_sent   = 1'b1;
    pose_failed = status[NO_HYPOTHESIS] || status[TOO_FEW];
    pose_stopped = status[REFINE_STOPPED];
    @(posedge clk);
    #1;
    pose_sent   = 1'b0;
    pose_failed = 1'b0;
    pose_stopped = 1'b0;
    failed_steps = failed_steps + 1;
    check(irq === expected, $sformatf("%s: irq %0d on the edge of the sent, expected %0d", what,
                                      irq, expected));
  endtask

  // A write to IRQ_STATUS that meets a pose sent in its own cycle
  task automatic write_against_sent(input logic [31:0] data, input bit failed,
                                    input logic [31:0] expected, input string what,
                                    input bit stopped = 1'b0);
    int earlier;
    earlier         = collisions;
    collide_failed  = failed;
    collide_stopped = stopped;
    collide         = 1'b1;
    reg_write(A_IRQ_STATUS, data);
    collide         = 1'b0;
    failed_steps = failed_steps + 1;
    check(collisions == earlier + 1, $sformatf("%s: the write met %0d sents", what, collisions - earlier));
    expect_read(A_IRQ_STATUS, expected, what);
  endtask

  task automatic failed_pose_tests();
    logic [15:0] good;
    logic [15:0] no_hypothesis;
    logic [15:0] too_few;
    int          dips;

    // good poses have every other status bit set but refine_stopped
    good          = 16'hFFFF & ~(16'(1) << NO_HYPOTHESIS) & ~(16'(1) << TOO_FEW)
                  & ~(16'(1) << REFINE_STOPPED);
    no_hypothesis = 16'(1) << NO_HYPOTHESIS;
    too_few       = 16'h0300 | (16'(1) << TOO_FEW);

    core_reset(RESET_PS);
    expect_read(A_VERSION, {24'h000102, 8'(ransac_pkg::NUM_HYP)}, "VERSION");
    expect_read(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset");
    expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset");

    // IRQ_STATUS[1] is set by a failed pose alone, through either bit
    pulse_sent(good);
    expect_read(A_IRQ_STATUS, 32'h1, "good pose");
    pulse_sent(no_hypothesis);
    expect_read(A_IRQ_STATUS, 32'h3, "no_hypothesis pose");
    reg_write(A_IRQ_STATUS, 32'h3);
    expect_read(A_IRQ_STATUS, 32'h0, "both cleared");
    pulse_sent(too_few);
    expect_read(A_IRQ_STATUS, 32'h3, "too_few pose");

    // each bit clears alone, only with strobe 0
    reg_write(A_IRQ_STATUS, 32'h3, 4'b1110);
    expect_read(A_IRQ_STATUS, 32'h3, "clear without strobe 0");
    reg_write(A_IRQ_STATUS, 32'hFFFF_FFFC);
    expect_read(A_IRQ_STATUS, 32'h3, "write of 1 to bits 31:2");
    reg_write(A_IRQ_STATUS, 32'h2);
    expect_read(A_IRQ_STATUS, 32'h1, "clear of bit 1 alone");
    pulse_sent(no_hypothesis);
    expect_read(A_IRQ_STATUS, 32'h3, "no_hypothesis pose again");
    reg_write(A_IRQ_STATUS, 32'h1);
    expect_read(A_IRQ_STATUS, 32'h2, "clear of bit 0 alone");
    reg_write(A_IRQ_STATUS, 32'h2);
    expect_read(A_IRQ_STATUS, 32'h0, "clear of bit 1 after bit 0");

    // IRQ_ENABLE[1] holds, with its own strobe
    reg_write(A_IRQ_ENABLE, 32'h2);
    expect_read(A_IRQ_ENABLE, 32'h2, "IRQ_ENABLE 2");
    reg_write(A_IRQ_ENABLE, 32'h0, 4'b1110);
    expect_read(A_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written without strobe 0");
    reg_write(A_IRQ_ENABLE, 32'h1);
    expect_read(A_IRQ_ENABLE, 32'h1, "IRQ_ENABLE 1");

    // irq for each enable bit: IRQ_STATUS 2, then 1
    expect_irq(1'b0, "IRQ_STATUS 0, IRQ_ENABLE 1");
    reg_write(A_IRQ_ENABLE, 32'h2);
    sent_irq(no_hypothesis, 1'b1, "failed pose, IRQ_ENABLE 2");
    reg_write(A_IRQ_STATUS, 32'h1);
    expect_irq(1'b1, "IRQ_STATUS 2, IRQ_ENABLE 2");
    reg_write(A_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0, "IRQ_STATUS 2, IRQ_ENABLE 1");
    reg_write(A_IRQ_ENABLE, 32'h3);
    expect_irq(1'b1, "IRQ_STATUS 2, IRQ_ENABLE 3");
    reg_write(A_IRQ_STATUS, 32'h2);
    expect_irq(1'b0, "IRQ_STATUS 0, IRQ_ENABLE 3");
    reg_write(A_IRQ_ENABLE, 32'h2);
    sent_irq(good, 1'b0, "good pose, IRQ_ENABLE 2");
    expect_read(A_IRQ_STATUS, 32'h1, "good pose, IRQ_ENABLE 2");
    expect_irq(1'b0, "IRQ_STATUS 1, IRQ_ENABLE 2");
    reg_write(A_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "IRQ_STATUS 1, IRQ_ENABLE 1");
    reg_write(A_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "IRQ_STATUS 1, IRQ_ENABLE 0");
    reg_write(A_IRQ_STATUS, 32'h1);
    reg_write(A_IRQ_ENABLE, 32'h1);
    sent_irq(too_few, 1'b1, "failed pose, IRQ_ENABLE 1");
    reg_write(A_IRQ_STATUS, 32'h3);
    expect_irq(1'b0, "IRQ_STATUS cleared, IRQ_ENABLE 1");

    // a set and a clear in one cycle: the set wins, bit by bit
    reg_write(A_IRQ_ENABLE, 32'h2);
    pulse_sent(too_few);
    expect_irq(1'b1, "IRQ_STATUS 3, IRQ_ENABLE 2");
    dips = 0;
    fork
      write_against_sent(32'h2, 1'b1, 32'h3, "clear of bit 1 with a failed pose");
      repeat (40) begin
        @(posedge clk);
        #1;
        dips = dips + int'(!irq);
      end
    join
    failed_steps = failed_steps + 1;
    check(dips == 0, $sformatf("irq fell %0d times with bit 1 cleared against a failed pose", dips));
    write_against_sent(32'h1, 1'b1, 32'h3, "clear of bit 0 with a failed pose");
    write_against_sent(32'h3, 1'b1, 32'h3, "clear of both with a failed pose");
    write_against_sent(32'h3, 1'b0, 32'h1, "clear of both with a good pose");
    expect_irq(1'b0, "IRQ_STATUS 1, IRQ_ENABLE 2");
    write_against_sent(32'h1, 1'b0, 32'h1, "clear of bit 0 with a good pose");
    pulse_sent(no_hypothesis);
    expect_read(A_IRQ_STATUS, 32'h3, "failed pose before a clear of bit 1");
    write_against_sent(32'h2, 1'b0, 32'h1, "clear of bit 1 with a good pose");
    write_against_sent(32'h0, 1'b1, 32'h3, "write of 0 with a failed pose");

    // a core reset clears both bits of both registers
    reg_write(A_IRQ_ENABLE, 32'h3);
    expect_read(A_IRQ_STATUS, 32'h3, "before the core reset");
    expect_read(A_IRQ_ENABLE, 32'h3, "before the core reset");
    expect_irq(1'b1, "before the core reset");
    core_reset(RESET_PS);
    failed_steps = failed_steps + 1;
    check(irq === 1'b0, "irq high after the core reset");
    expect_read(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after the core reset");
    expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
    pulse_sent(good);
    expect_read(A_IRQ_STATUS, 32'h1, "good pose after the core reset");
    core_reset(RESET_PS);
    $display("failed pose: %0d directed checks, %0d writes against a sent", failed_steps, collisions);
  endtask


  // ------------------------------------------------------------------
  // refine-stopped interrupt, directed
  // ------------------------------------------------------------------

  int stopped_steps = 0;

  task automatic expect_status(input logic [31:0] expected, input string what);
    int earlier;
    earlier = failed_steps;
    expect_read(A_IRQ_STATUS, expected, what);
    stopped_steps = stopped_steps + failed_steps - earlier;
  endtask

  task automatic expect_stopped_irq(input logic expected, input string what);
    expect_irq(expected, what);
    stopped_steps = stopped_steps + 1;
  endtask

  // IRQ_STATUS set to `value` from clear: one pose carries bits 1 and 2,
  // and bit 0 is cleared after it where value leaves it out
  task automatic make_status(input logic [2:0] value);
    logic [15:0] word;
    reg_write(A_IRQ_STATUS, 32'h7);
    if (value != 3'b000) begin
      word = 16'h0001;
      word[NO_HYPOTHESIS]  = value[1];
      word[REFINE_STOPPED] = value[2];
      pulse_sent(word);
      if (!value[0]) begin
        reg_write(A_IRQ_STATUS, 32'h1);
      end
    end
    expect_status({29'd0, value}, $sformatf("IRQ_STATUS made %0d", value));
  endtask

  task automatic stopped_pose_tests();
    logic [15:0] good;
    logic [15:0] stopped;
    logic [15:0] too_few;
    int          dips;

    // good poses have every other status bit set
    good    = 16'hFFFF & ~(16'(1) << NO_HYPOTHESIS) & ~(16'(1) << TOO_FEW)
            & ~(16'(1) << REFINE_STOPPED);
    stopped = 16'h0001 | (16'(1) << REFINE_STOPPED);
    too_few = 16'(1) << TOO_FEW;

    core_reset(RESET_PS);
    expect_read(A_VERSION, 32'h0001_0200 | 32'(ransac_pkg::NUM_HYP), "VERSION");
    expect_status(32'h0, "IRQ_STATUS after a core reset");
    expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset");

    // IRQ_STATUS[2] is set by a stopped pose alone
    pulse_sent(good);
    expect_status(32'h1, "good pose");
    pulse_sent(stopped);
    expect_status(32'h5, "stopped pose");
    reg_write(A_IRQ_STATUS, 32'h7);
    pulse_sent(too_few);
    expect_status(32'h3, "too_few pose");
    pulse_sent(too_few | stopped);
    expect_status(32'h7, "too_few and stopped pose");

    // bit 2 clears alone, only with its own bit and strobe 0
    reg_write(A_IRQ_STATUS, 32'h4, 4'b1110);
    expect_status(32'h7, "clear of bit 2 without strobe 0");
    reg_write(A_IRQ_STATUS, 32'hFFFF_FFF8);
    expect_status(32'h7, "write of 1 to bits 31:3");
    reg_write(A_IRQ_STATUS, 32'h3);
    expect_status(32'h4, "clear of bits 0 and 1");
    reg_write(A_IRQ_STATUS, 32'h4);
    expect_status(32'h0, "clear of bit 2");
    pulse_sent(stopped);
    reg_write(A_IRQ_STATUS, 32'h4);
    expect_status(32'h1, "clear of bit 2 alone");

    // IRQ_ENABLE[2] holds, with its own strobe; reserved bits read 0
    reg_write(A_IRQ_ENABLE, 32'h4);
    expect_read(A_IRQ_ENABLE, 32'h4, "IRQ_ENABLE 4");
    reg_write(A_IRQ_ENABLE, 32'h0, 4'b1110);
    expect_read(A_IRQ_ENABLE, 32'h4, "IRQ_ENABLE written without strobe 0");
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFB);
    expect_read(A_IRQ_ENABLE, 32'h3, "IRQ_ENABLE FFFFFFFB");

    // irq for every IRQ_ENABLE with every IRQ_STATUS
    for (int status = 0; status < 8; status++) begin
      make_status(3'(status));
      for (int enable = 0; enable < 8; enable++) begin
        reg_write(A_IRQ_ENABLE, 32'(enable));
        expect_stopped_irq(|(3'(status) & 3'(enable)),
                           $sformatf("IRQ_STATUS %0d, IRQ_ENABLE %0d", status, enable));
      end
    end

    // irq follows a stopped pose on the edge of IRQ_STATUS, not for others
    reg_write(A_IRQ_STATUS, 32'h7);
    reg_write(A_IRQ_ENABLE, 32'h4);
    sent_irq(good, 1'b0, "good pose, IRQ_ENABLE 4");
    sent_irq(too_few, 1'b0, "too_few pose, IRQ_ENABLE 4");
    sent_irq(stopped, 1'b1, "stopped pose, IRQ_ENABLE 4");
    stopped_steps = stopped_steps + 3;
    reg_write(A_IRQ_STATUS, 32'h3);
    expect_stopped_irq(1'b1, "IRQ_STATUS 4 after a clear of bits 0 and 1, IRQ_ENABLE 4");
    reg_write(A_IRQ_STATUS, 32'h4);
    expect_stopped_irq(1'b0, "IRQ_STATUS cleared, IRQ_ENABLE 4");

    // a set and a clear of bit 2 in one cycle: the set wins
    pulse_sent(stopped);
    expect_stopped_irq(1'b1, "IRQ_STATUS 5, IRQ_ENABLE 4");
    dips = 0;
    fork
      write_against_sent(32'h4, 1'b0, 32'h5, "clear of bit 2 with a stopped pose", 1'b1);
      repeat (40) begin
        @(posedge clk);
        #1;
        dips = dips + int'(!irq);
      end
    join
    stopped_steps = stopped_steps + 2;
    check(dips == 0, $sformatf("irq fell %0d times with bit 2 cleared against a stopped pose", dips));
    write_against_sent(32'h7, 1'b1, 32'h7, "clear of all with a failed and stopped pose", 1'b1);
    write_against_sent(32'h4, 1'b1, 32'h3, "clear of bit 2 with a failed pose", 1'b0);
    write_against_sent(32'h3, 1'b0, 32'h5, "clear of bits 0 and 1 with a stopped pose", 1'b1);
    write_against_sent(32'h0, 1'b0, 32'h5, "write of 0 with a stopped pose", 1'b1);
    stopped_steps = stopped_steps + 8;

    // A driver of release 2.0 enables every bit and clears with 3: irq
    // stays high after a stopped pose until bit 2 is cleared.
    reg_write(A_IRQ_STATUS, 32'h7);
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE FFFFFFFF");
    expect_stopped_irq(1'b0, "IRQ_STATUS 0, IRQ_ENABLE FFFFFFFF");
    pulse_sent(stopped);
    reg_write(A_IRQ_STATUS, 32'h3);
    dips = 0;
    repeat (200) begin
      @(posedge clk);
      #1;
      dips = dips + int'(!irq);
    end
    stopped_steps = stopped_steps + 1;
    check(dips == 0, $sformatf("irq low in %0d cycles with IRQ_STATUS 4 and IRQ_ENABLE 7", dips));
    expect_status(32'h4, "stopped pose cleared with 3");
    reg_write(A_IRQ_STATUS, 32'h4);
    expect_stopped_irq(1'b0, "bit 2 cleared, IRQ_ENABLE 7");

    // an APB reset alone leaves both registers, a core reset clears them
    pulse_sent(too_few | stopped);
    expect_status(32'h7, "before the APB reset");
    apb_reset(RESET_PS);
    stopped_steps = stopped_steps + 1;
    check(irq === 1'b1, "irq low after the APB reset");
    expect_status(32'h7, "IRQ_STATUS after the APB reset");
    expect_read(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after the APB reset");
    core_reset(RESET_PS);
    stopped_steps = stopped_steps + 1;
    check(irq === 1'b0, "irq high after the core reset");
    expect_status(32'h0, "IRQ_STATUS after the core reset");
    expect_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
    pulse_sent(stopped);
    expect_status(32'h5, "stopped pose after the core reset");
    core_reset(RESET_PS);
    $display("stopped pose: %0d directed checks, %0d writes against a sent", stopped_steps, collisions);
  endtask

  // ------------------------------------------------------------------
  // reset sweeps
  // ------------------------------------------------------------------

  localparam logic [11:0] A_SEED  = 12'h010;
  localparam logic [31:0] SEED_RESET = 32'h1ACE_2023;

  int sweep_errors;
  int sweep_normal;

  // One access per point, with the reset asserted a little later at each
  // point so that it meets every phase of the handshake. The access right
  // after the reset starts in the first pclk cycle after the release.
  task automatic sweep(input bit core, input bit apb, input int points);
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] after;
    bit          err;
    int          cycles;
    bit          abandoned;
    bit          finished;
    bit          write;
    bit          list;
    bit          abandon;
    int          delay;
    int          skew;
    int          release_skew;
    bit          finished_before;

    sweep_errors = 0;
    sweep_normal = 0;
    for (int point = 0; point < points; point++) begin
      value = random32();
      apb_access(1'b1, A_SEED, value, 4'hF, 0, 1'b0, rdata, err, cycles, abandoned);
      check(!err, "sweep: setting SEED failed");
      write    = point % 3 == 1;
      list     = point % 3 == 2;
      abandon  = apb && (core || point % 2 == 0);
      delay    = (point * 40000) / points + random_range(0, 200);
      skew     = (core && apb) ? random_range(-3000, 3000) : 0;
      release_skew = (core && apb) ? random_range(-3000, 3000) : 0;
      finished = 1'b0;
      finished_before = 1'b0;
      fork
        begin
          if (list) begin
            apb_access(1'b0, 12'h400 + 12'(4 * random_range(0, 255)), 32'd0, 4'd0, 0, abandon,
                       rdata, err, cycles, abandoned);
          end else if (write) begin
            apb_access(1'b1, A_SEED, ~value, 4'hF, 0, abandon, rdata, err, cycles, abandoned);
          end else begin
            apb_access(1'b0, A_SEED, 32'd0, 4'd0, 0, abandon, rdata, err, cycles, abandoned);
          end
          finished = 1'b1;
        end
        begin
          #(delay);
          if (core && skew >= 0) begin
            rst_pin_n = 1'b0;
          end
          if (apb && skew < 0) begin
            presetn_pin = 1'b0;
          end
          #(skew < 0 ? -skew : skew);
          rst_pin_n   = core ? 1'b0 : rst_pin_n;
          presetn_pin = apb ? 1'b0 : presetn_pin;
          #(RESET_PS);
          check_cleared(core, apb);
          if (core && !apb) begin
            check(finished, "sweep: access still pending at the end of the core reset");
          end
          if (release_skew >= 0) begin
            rst_pin_n = 1'b1;
          end else begin
            presetn_pin = 1'b1;
          end
          #(release_skew < 0 ? -release_skew : release_skew);
          finished_before = finished;
          rst_pin_n   = 1'b1;
          presetn_pin = 1'b1;
        end
      join

      // outcome of the access that met the reset
      if (abandoned) begin
        sweep_errors = sweep_errors + 1;
      end else if (finished_before && err) begin
        check(core, "sweep: error response without a core reset");
        check(rdata == 32'd0, "sweep: error response with read data");
        sweep_errors = sweep_errors + 1;
      end else begin
        check(!err, $sformatf("sweep %0d: access held over the reset failed", point));
        sweep_normal = sweep_normal + 1;
        if (!write && !list) begin
          check(rdata == value, $sformatf("sweep %0d: read SEED gave %08h, expected %08h", point, rdata, value));
        end
      end

      // the first access after the release, unless the held one was it
      if (finished_before || abandoned) begin
        if (finished_before) begin
          @(posedge pclk);
          #100;
        end
        apb_access(1'b0, A_SEED, 32'd0, 4'd0, 0, 1'b0, after, err, cycles, abandoned);
        check(!err, $sformatf("sweep %0d: first access after the reset failed", point));
        if (core) begin
          check(after == SEED_RESET, $sformatf("sweep %0d: SEED %08h after a core reset", point, after));
        end else if (write) begin
          check(after == value || after == ~value, $sformatf("sweep %0d: SEED %08h after an APB reset", point, after));
        end else begin
          check(after == value, $sformatf("sweep %0d: SEED %08h after an APB reset", point, after));
        end
      end
    end
    $display("sweep core %0d apb %0d: %0d points, %0d normal, %0d failed or abandoned",
             core, apb, points, sweep_normal, sweep_errors);
    check(sweep_normal > 0 && sweep_errors > 0, "sweep did not reach both outcomes");
  endtask

  // ------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    bit          err;
    int          cycles;
    bit          abandoned;

    if (!$value$plusargs("script=%s", script_file) || !$value$plusargs("lists=%s", lists_file)
        || !$value$plusargs("steps=%d", script_length)) begin
      $fatal(1, "missing +script, +lists or +steps");
    end
    if (!$value$plusargs("sweep=%d", sweep_points)) begin
      sweep_points = 120;
    end
    $readmemh(script_file, script);
    $readmemh(lists_file, list_memory);
    $display("seed %0d: pclk half period %0d ps, offset %0d ps", seed, pclk_half, pclk_offset);

    // Both resets from the start, released apart. The pins fall at 1 ps, so
    // that the synchronizers see an edge and clear before any clock edge.
    #1;
    rst_pin_n   = 1'b0;
    presetn_pin = 1'b0;
    #(RESET_PS);
    rst_pin_n = 1'b1;
    #(random_range(0, 7000));
    presetn_pin = 1'b1;
    @(posedge pclk);
    #100;

    run_script();
    $display("script: %0d steps, register access %0d..%0d pclk cycles, list read %0d..%0d, %0d back to back",
             script_length, register_min, register_max, list_min, list_max, back_to_back);

    failed_pose_tests();
    stopped_pose_tests();

    sweep(1'b1, 1'b0, sweep_points);
    sweep(1'b0, 1'b1, sweep_points);
    sweep(1'b1, 1'b1, sweep_points);

    // presetn while a list read stalls, then the script again
    long_stall_percent = 30;
    sweep(1'b0, 1'b1, sweep_points / 2);
    busy          = 1'b0;
    buf_full      = '0;
    last_status   = '0;
    list_valid    = '0;
    list0_problem = '0;
    list1_problem = '0;
    list0_total   = '0;
    list1_total   = '0;
    core_reset(RESET_PS);
    run_script();

    $display("access during a core reset: failed after at most %0d pclk cycles", reset_error_max);
    check(reset_error_max > 0 && reset_error_max <= 8, "access during a core reset took more than 8 pclk cycles");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("APB PASS");
    end else begin
      $display("APB FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd400_000_000);
    $error("watchdog: the run did not finish");
    $display("APB FAIL");
    $finish;
  end

endmodule
