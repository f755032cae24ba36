// ------------------------------------------------------------------
// csr_list_address.sv
// Formal wrapper: list read address enable against its variant
// ------------------------------------------------------------------

// Both register blocks power up in one arbitrary state and see the same
// free inputs in every cycle, the reset and the list store's answers
// included. Every output but list_raddr must agree, and list_raddr must
// agree whenever list_re is high. The list store loads raddr1 only with
// re1, and list_raddr reaches nothing else, so the block's outputs then
// agree as well. REGISTER also asserts equal list_raddr in every cycle,
// which the variant must break.

module csr_list_address
  import ransac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [11:0]            req_addr,
  input  logic [31:0]            req_wdata,
  input  logic [3:0]             req_strb,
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
  input  logic                   list_rvalid,
  input  logic [31:0]            list_rdata
);

  // ------------------------------------------------------------------
  // the two register blocks
  // ------------------------------------------------------------------

  logic                   resp_valid [2];
  logic [31:0]            resp_rdata [2];
  logic                   resp_err [2];
  logic [15:0]            cfg_thresh [2];
  logic [17:0]            cfg_zmin [2];
  logic [31:0]            cfg_seed [2];
  logic                   list_re [2];
  logic                   list_sel [2];
  logic [7:0]             list_raddr [2];
  logic                   irq [2];

  ransac_csr original (
    .clk, .rst_n, .req_valid, .req_write, .req_addr, .req_wdata, .req_strb,
    .busy, .buf_full, .last_status, .pose_sent, .pose_sent_failed, .pose_sent_stopped,
    .list_valid, .list0_problem, .list1_problem, .list0_total, .list1_total,
    .list_rvalid, .list_rdata,
    .resp_valid (resp_valid[0]),
    .resp_rdata (resp_rdata[0]),
    .resp_err   (resp_err[0]),
    .cfg_thresh (cfg_thresh[0]),
    .cfg_zmin   (cfg_zmin[0]),
    .cfg_seed   (cfg_seed[0]),
    .list_re    (list_re[0]),
    .list_sel   (list_sel[0]),
    .list_raddr (list_raddr[0]),
    .irq        (irq[0])
  );

  ransac_csr_variant variant (
    .clk, .rst_n, .req_valid, .req_write, .req_addr, .req_wdata, .req_strb,
    .busy, .buf_full, .last_status, .pose_sent, .pose_sent_failed, .pose_sent_stopped,
    .list_valid, .list0_problem, .list1_problem, .list0_total, .list1_total,
    .list_rvalid, .list_rdata,
    .resp_valid (resp_valid[1]),
    .resp_rdata (resp_rdata[1]),
    .resp_err   (resp_err[1]),
    .cfg_thresh (cfg_thresh[1]),
    .cfg_zmin   (cfg_zmin[1]),
    .cfg_seed   (cfg_seed[1]),
    .list_re    (list_re[1]),
    .list_sel   (list_sel[1]),
    .list_raddr (list_raddr[1]),
    .irq        (irq[1])
  );

  // ------------------------------------------------------------------
  // registers without a port
  // ------------------------------------------------------------------

`define SAME(name) (original.name == variant.name)

  logic inner_equal;

  assign inner_equal = `SAME(irq_status) && `SAME(irq_enable)
                    && `SAME(irq_fail_status) && `SAME(irq_fail_enable)
                    && `SAME(irq_stop_status) && `SAME(irq_stop_enable)
                    && `SAME(problems_done) && `SAME(list_pending);

`undef SAME

  // ------------------------------------------------------------------
  // properties
  // ------------------------------------------------------------------

  logic ports_equal;
  logic window_equal;

  assign ports_equal = resp_valid[0] == resp_valid[1] && resp_rdata[0] == resp_rdata[1]
                    && resp_err[0] == resp_err[1] && cfg_thresh[0] == cfg_thresh[1]
                    && cfg_zmin[0] == cfg_zmin[1] && cfg_seed[0] == cfg_seed[1]
                    && list_re[0] == list_re[1] && list_sel[0] == list_sel[1]
                    && irq[0] == irq[1];

  assign window_equal = !list_re[0] || list_raddr[0] == list_raddr[1];

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      start_equal: assume (ports_equal && inner_equal && list_raddr[0] == list_raddr[1]);
    end
  end

  always_comb begin
    outputs:   assert (ports_equal);
    window:    assert (window_equal);
    // makes the proof inductive
    registers: assert (inner_equal);
`ifdef REGISTER
    register_port: assert (list_raddr[0] == list_raddr[1]);
`endif
  end

endmodule
