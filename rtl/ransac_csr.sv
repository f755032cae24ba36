// ------------------------------------------------------------------
// ransac_csr.sv
// Configuration, status, interrupt and inlier-list window
// ------------------------------------------------------------------

module ransac_csr
  import ransac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // requests from the crossing
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [11:0]            req_addr,
  input  logic [31:0]            req_wdata,
  input  logic [3:0]             req_strb,
  output logic                   resp_valid,
  output logic [31:0]            resp_rdata,
  output logic                   resp_err,

  // configuration
  output logic [15:0]            cfg_thresh,
  output logic [17:0]            cfg_zmin,
  output logic [31:0]            cfg_seed,

  // core status
  input  logic                   busy,
  input  logic [1:0]             buf_full,
  input  logic [15:0]            last_status,
  input  logic                   pose_sent,
  input  logic                   pose_sent_failed,
  input  logic                   pose_sent_stopped,
  input  logic [1:0]             list_valid,
  input  logic [7:0]             list0_problem,
  input  logic [7:0]             list1_problem,
  input  logic [COUNT_BITS-1:0]  list0_total,
  input  logic [COUNT_BITS-1:0]  list1_total,

  // inlier list store, read port 1
  output logic                   list_re,
  output logic                   list_sel,
  output logic [7:0]             list_raddr,
  input  logic                   list_rvalid,
  input  logic [31:0]            list_rdata,

  output logic                   irq
);

  // ------------------------------------------------------------------
  // register map
  // ------------------------------------------------------------------

  localparam logic [9:0] W_ID         = 10'h000;
  localparam logic [9:0] W_VERSION    = 10'h001;
  localparam logic [9:0] W_THRESH     = 10'h002;
  localparam logic [9:0] W_ZMIN       = 10'h003;
  localparam logic [9:0] W_SEED       = 10'h004;
  localparam logic [9:0] W_STATUS     = 10'h005;
  localparam logic [9:0] W_IRQ_STATUS = 10'h006;
  localparam logic [9:0] W_IRQ_ENABLE = 10'h007;
  localparam logic [9:0] W_LIST0_INFO = 10'h008;
  localparam logic [9:0] W_LIST1_INFO = 10'h009;

  localparam logic [31:0] ID_VALUE      = 32'h5241_4E53;
  localparam logic [31:0] VERSION_VALUE = {24'h000102, 8'(NUM_HYP)};

  localparam logic [15:0] THRESH_RESET = 16'h0029;
  localparam logic [17:0] ZMIN_RESET   = 18'h00010;
  localparam logic [31:0] SEED_RESET   = 32'h1ACE_2023;

  logic [9:0]   word;
  logic         aligned;
  logic         is_register;
  logic         is_list;
  logic         mapped;
  logic [31:0]  mask;

  assign word        = req_addr[11:2];
  assign aligned     = req_addr[1:0] == 2'b00;
  assign is_register = word <= W_LIST1_INFO;
  assign is_list     = req_addr[11] ^ req_addr[10];
  assign mapped      = aligned && (is_register || is_list);
  assign mask        = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};

  // ------------------------------------------------------------------
  // registers and their next values
  // ------------------------------------------------------------------

  logic [7:0]   problems_done;
  logic         irq_status;
  logic         irq_enable;
  logic         register_write;
  logic         irq_status_next;
  logic         irq_enable_next;

  // IRQ_STATUS[1] and IRQ_ENABLE[1]: a pose sent with no hypothesis or
  // with too few inliers
  logic         irq_fail_status;
  logic         irq_fail_enable;
  logic         irq_fail_status_next;
  logic         irq_fail_enable_next;

  // IRQ_STATUS[2] and IRQ_ENABLE[2]: a pose sent with its refinement
  // stopped early
  logic         irq_stop_status;
  logic         irq_stop_enable;
  logic         irq_stop_status_next;
  logic         irq_stop_enable_next;

  assign register_write = req_valid && req_write && aligned && is_register;

  always_comb begin
    irq_status_next = irq_status;
    if (register_write && word == W_IRQ_STATUS && req_strb[0] && req_wdata[0]) begin
      irq_status_next = 1'b0;
    end
    if (pose_sent) begin
      irq_status_next = 1'b1;
    end
  end

  always_comb begin
    irq_enable_next = irq_enable;
    if (register_write && word == W_IRQ_ENABLE && req_strb[0]) begin
      irq_enable_next = req_wdata[0];
    end
  end

  // The failure flag comes with the pose's own sent pulse, from the
  // status word of the beat that was sent, never from last_status.
  always_comb begin
    irq_fail_status_next = irq_fail_status;
    if (register_write && word == W_IRQ_STATUS && req_strb[0] && req_wdata[1]) begin
      irq_fail_status_next = 1'b0;
    end
    if (pose_sent_failed) begin
      irq_fail_status_next = 1'b1;
    end
  end

  always_comb begin
    irq_fail_enable_next = irq_fail_enable;
    if (register_write && word == W_IRQ_ENABLE && req_strb[0]) begin
      irq_fail_enable_next = req_wdata[1];
    end
  end

  always_comb begin
    irq_stop_status_next = irq_stop_status;
    if (register_write && word == W_IRQ_STATUS && req_strb[0] && req_wdata[2]) begin
      irq_stop_status_next = 1'b0;
    end
    if (pose_sent_stopped) begin
      irq_stop_status_next = 1'b1;
    end
  end

  always_comb begin
    irq_stop_enable_next = irq_stop_enable;
    if (register_write && word == W_IRQ_ENABLE && req_strb[0]) begin
      irq_stop_enable_next = req_wdata[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_thresh    <= THRESH_RESET;
      cfg_zmin      <= ZMIN_RESET;
      cfg_seed      <= SEED_RESET;
      irq_status    <= 1'b0;
      irq_enable    <= 1'b0;
      irq_fail_status <= 1'b0;
      irq_fail_enable <= 1'b0;
      irq_stop_status <= 1'b0;
      irq_stop_enable <= 1'b0;
      irq           <= 1'b0;
      problems_done <= '0;
    end else begin
      if (register_write && word == W_THRESH) begin
        cfg_thresh <= (req_wdata[15:0] & mask[15:0]) | (cfg_thresh & ~mask[15:0]);
      end
      if (register_write && word == W_ZMIN) begin
        cfg_zmin <= (req_wdata[17:0] & mask[17:0]) | (cfg_zmin & ~mask[17:0]);
      end
      if (register_write && word == W_SEED) begin
        cfg_seed <= (req_wdata & mask) | (cfg_seed & ~mask);
      end
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_fail_status <= irq_fail_status_next;
      irq_fail_enable <= irq_fail_enable_next;
      irq_stop_status <= irq_stop_status_next;
      irq_stop_enable <= irq_stop_enable_next;
      irq        <= (irq_status_next & irq_enable_next)
                  | (irq_fail_status_next & irq_fail_enable_next)
                  | (irq_stop_status_next & irq_stop_enable_next);
      if (pose_sent) begin
        problems_done <= problems_done + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // read data
  // ------------------------------------------------------------------

  logic [31:0] register_data;

  always_comb begin
    case (word)
      W_ID:         register_data = ID_VALUE;
      W_VERSION:    register_data = VERSION_VALUE;
      W_THRESH:     register_data = {16'd0, cfg_thresh};
      W_ZMIN:       register_data = {14'd0, cfg_zmin};
      W_SEED:       register_data = cfg_seed;
      W_STATUS:     register_data = {last_status, problems_done, 5'd0, buf_full, busy};
      W_IRQ_STATUS: register_data = {29'd0, irq_stop_status, irq_fail_status, irq_status};
      W_IRQ_ENABLE: register_data = {29'd0, irq_stop_enable, irq_fail_enable, irq_enable};
      W_LIST0_INFO: register_data = {list_valid[0], 7'd0, list0_problem, 5'd0, list0_total};
      W_LIST1_INFO: register_data = {list_valid[1], 7'd0, list1_problem, 5'd0, list1_total};
      default:      register_data = '0;
    endcase
  end

  // ------------------------------------------------------------------
  // response
  // ------------------------------------------------------------------

  logic list_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid   <= 1'b0;
      list_re      <= 1'b0;
      list_pending <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      list_re    <= 1'b0;
      if (req_valid && mapped && is_list && !req_write) begin
        list_re      <= 1'b1;
        list_pending <= 1'b1;
      end else if (req_valid) begin
        resp_valid <= 1'b1;
      end
      if (list_pending && list_rvalid) begin
        resp_valid   <= 1'b1;
        list_pending <= 1'b0;
      end
    end
  end

  // Writes to read-only addresses, the list window included, are ignored
  // without an error.
  always_ff @(posedge clk) begin
    if (req_valid) begin
      resp_err   <= !mapped;
      resp_rdata <= (mapped && !req_write) ? register_data : '0;
      list_sel   <= req_addr[11];
      list_raddr <= req_addr[9:2];
    end
    if (list_pending && list_rvalid) begin
      resp_rdata <= list_rdata;
    end
  end

endmodule
