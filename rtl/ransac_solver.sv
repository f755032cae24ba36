// ------------------------------------------------------------------
// ransac_solver.sv
// Sequenced FP32 solver for P3P and refinement
// ------------------------------------------------------------------

module ransac_solver
  import ransac_pkg::*;
  import ransac_solver_map_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // commands
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [1:0]           cmd_op,
  input  logic [HYP_BITS-1:0]  cmd_hyp,
  input  logic                 cmd_buf,
  input  logic [10:0]          cmd_count,
  input  logic [8:0]           cmd_listed,
  input  logic                 cmd_list,
  output logic                 done,

  // sampler
  output logic                 samp_take,
  input  logic                 samp_valid,
  input  logic [39:0]          samp_quad,

  // correspondence store port B
  output logic                 b_req,
  output logic                 b_buf,
  output logic [9:0]           b_index,
  input  logic                 b_gnt,
  input  logic                 b_rvalid,
  input  logic [95:0]          b_record,

  // hypothesis store
  output logic                 hyp_we,
  output logic [HYP_BITS-1:0]  hyp_waddr,
  output logic [255:0]         hyp_wdata,
  output logic                 hyp_re,
  output logic [HYP_BITS-1:0]  hyp_raddr,
  input  logic                 hyp_rvalid,
  input  logic [255:0]         hyp_rdata,

  // inlier list store
  output logic                 list_re,
  output logic                 list_sel,
  output logic [7:0]           list_raddr,
  input  logic                 list_rvalid,
  input  logic [31:0]          list_rdata,

  // refine result
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [31:0]          res_qw,
  output logic [31:0]          res_qx,
  output logic [31:0]          res_qy,
  output logic [31:0]          res_qz,
  output logic [31:0]          res_tx,
  output logic [31:0]          res_ty,
  output logic [31:0]          res_tz,
  output logic [4:0]           res_flags,
  output logic                 active
);

  // ================================================================
  // Control
  // ================================================================

  logic                 pair_start;
  logic [3:0]           pair_count;
  logic [79:0]          pair_index;
  logic                 list_start;
  logic [8:0]           list_entry;
  logic [3:0]           list_count;
  logic                 list_select;
  logic                 buffer;
  logic                 hyp_start;
  logic [HYP_BITS-1:0]  hyp_address;
  logic                 release_slots;
  logic                 flush;
  logic                 slot_full;
  logic                 fetch_busy;
  logic                 hyp_loaded;
  logic                 trigger;
  logic [1:0]           run_count;
  logic [HYP_BITS-1:0]  run_hyp [2];
  logic [39:0]          run_quad [2];
  logic                 writer_busy;
  logic                 writer_done;
  logic                 refine_done;
  logic                 fetch_valid;
  logic [PC_BITS-1:0]   fetch_pc;
  logic                 fetch_ctx;
  logic                 fetch_barrel;
  logic                 stop_set;
  logic                 pipe_busy;
  logic [31:0]          regs [NUM_REGS];

  ransac_solver_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_op        (cmd_op),
    .cmd_hyp       (cmd_hyp),
    .cmd_buf       (cmd_buf),
    .cmd_listed    (cmd_listed),
    .cmd_list      (cmd_list),
    .samp_take     (samp_take),
    .samp_valid    (samp_valid),
    .samp_quad     (samp_quad),
    .pair_start    (pair_start),
    .pair_count    (pair_count),
    .pair_index    (pair_index),
    .list_start    (list_start),
    .list_entry    (list_entry),
    .list_count    (list_count),
    .list_select   (list_select),
    .buffer        (buffer),
    .hyp_start     (hyp_start),
    .hyp_address   (hyp_address),
    .release_slots (release_slots),
    .flush         (flush),
    .slot_full     (slot_full),
    .fetch_busy    (fetch_busy),
    .hyp_loaded    (hyp_loaded),
    .trigger       (trigger),
    .run_count     (run_count),
    .run_hyp       (run_hyp),
    .run_quad      (run_quad),
    .writer_busy   (writer_busy),
    .fetch_valid   (fetch_valid),
    .fetch_pc      (fetch_pc),
    .fetch_ctx     (fetch_ctx),
    .fetch_barrel  (fetch_barrel),
    .stop_set      (stop_set),
    .pipe_busy     (pipe_busy),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .refine_done   (refine_done),
    .active        (active)
  );

  // ================================================================
  // Fetch stage
  // ================================================================

  logic [WORD_BITS-1:0] rom_word;
  logic [WORD_BITS-1:0] ir;
  logic                 ir_valid;
  logic                 ir_ctx;
  logic                 ir_barrel;

  ransac_solver_rom u_rom (
    .pc   (fetch_pc),
    .word (rom_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    ir        <= rom_word;
    ir_ctx    <= fetch_ctx;
    ir_barrel <= fetch_barrel;
  end

  // ================================================================
  // Operand stage
  // ================================================================

  logic [3:0]          ir_op;
  logic [6:0]          ir_dst;
  logic [6:0]          ir_ra;
  logic [6:0]          ir_rb;
  logic [6:0]          ir_rc;
  logic [5:0]          ir_mod;
  logic [2:0]          ir_kmask;
  logic [7:0]          ir_ext;

  assign ir_op    = ir[W_OP_LSB +: 4];
  assign ir_dst   = ir[W_DST_LSB +: 7];
  assign ir_ra    = ir[W_RA_LSB +: 7];
  assign ir_rb    = ir[W_RB_LSB +: 7];
  assign ir_rc    = ir[W_RC_LSB +: 7];
  assign ir_mod   = ir[W_MOD_LSB +: 6];
  assign ir_kmask = ir[W_KMASK_LSB +: 3];
  assign ir_ext   = ir[W_EXT_LSB +: 8];

  // a two-context block holds one bank per context
  function automatic logic [REG_BITS-1:0] physical(input logic [6:0] field, input logic barrel,
                                                   input logic ctx);
    return barrel ? {ctx, field[5:0]} : field;
  endfunction

  logic [31:0] rdata_a;
  logic [31:0] rdata_b;
  logic [31:0] rdata_c;
  logic        we;
  logic [REG_BITS-1:0] waddr;
  logic [31:0] wdata;

  ransac_solver_regfile u_regfile (
    .clk     (clk),
    .we      (we),
    .waddr   (waddr),
    .wdata   (wdata),
    .raddr_a (physical(ir_ra, ir_barrel, ir_ctx)),
    .raddr_b (physical(ir_rb, ir_barrel, ir_ctx)),
    .raddr_c (physical(ir_rc, ir_barrel, ir_ctx)),
    .rdata_a (rdata_a),
    .rdata_b (rdata_b),
    .rdata_c (rdata_c),
    .regs    (regs)
  );

  function automatic logic [31:0] operand(input logic [31:0] value, input logic [1:0] modifier,
                                          input logic constant, input logic [6:0] field);
    logic [31:0] result;
    if (constant) begin
      result = solver_const(field[5:0]);
    end else begin
      result = value;
      if (modifier[1]) begin
        result[31] = 1'b0;
      end
      result[31] = result[31] ^ modifier[0];
    end
    return result;
  endfunction

  logic [17:0] read_raw;
  logic [4:0]  read_frac;

  logic                x_valid;
  logic [3:0]          x_op;
  logic [7:0]          x_ext;
  logic                x_ctx;
  logic [REG_BITS-1:0] x_dst;
  logic [31:0]         x_a;
  logic [31:0]         x_b;
  logic [31:0]         x_c;
  logic [17:0]         x_field;
  logic [4:0]          x_field_frac;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= ir_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_op         <= ir_valid ? ir_op : OP_NOP;
    x_ext        <= ir_ext;
    x_ctx        <= ir_ctx;
    x_dst        <= physical(ir_dst, ir_barrel, ir_ctx);
    x_field      <= read_raw;
    x_field_frac <= read_frac;

    // Operands load only with a valid instruction, to save clock power.
    if (ir_valid) begin
      x_a <= operand(rdata_a, ir_mod[1:0], ir_kmask[0], ir_ra);
      x_b <= operand(rdata_b, ir_mod[3:2], ir_kmask[1], ir_rb);
      x_c <= operand(rdata_c, ir_mod[5:4], ir_kmask[2], ir_rc);
    end
  end

  // ================================================================
  // Record prefetch
  // ================================================================

  ransac_solver_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .pair_start    (pair_start),
    .pair_count    (pair_count),
    .pair_index    (pair_index),
    .list_start    (list_start),
    .list_entry    (list_entry),
    .list_count    (list_count),
    .list_select   (list_select),
    .buffer        (buffer),
    .hyp_start     (hyp_start),
    .hyp_address   (hyp_address),
    .release_slots (release_slots),
    .flush         (flush),
    .slot_full     (slot_full),
    .busy          (fetch_busy),
    .hyp_loaded    (hyp_loaded),
    .read_hyp      (ir_op == OP_HFLD),
    .read_slot     (ir_barrel ? {ir_ctx, ir_ra[4:3]} : ir_ra[5:3]),
    .read_field    ((ir_op == OP_HFLD) ? ir_ra[3:0] : {1'b0, ir_ra[2:0]}),
    .read_raw      (read_raw),
    .read_frac     (read_frac),
    .b_req         (b_req),
    .b_buf         (b_buf),
    .b_index       (b_index),
    .b_gnt         (b_gnt),
    .b_rvalid      (b_rvalid),
    .b_record      (b_record),
    .hyp_re        (hyp_re),
    .hyp_raddr     (hyp_raddr),
    .hyp_rvalid    (hyp_rvalid),
    .hyp_rdata     (hyp_rdata),
    .list_re       (list_re),
    .list_sel      (list_sel),
    .list_raddr    (list_raddr),
    .list_rvalid   (list_rvalid),
    .list_rdata    (list_rdata)
  );

  // ================================================================
  // Execute stage
  // ================================================================

  logic        fma_in;
  logic [1:0]  fma_op;
  logic        fma_out_valid;
  logic [31:0] fma_result;

  assign fma_in = x_valid && (x_op == OP_FMA || x_op == OP_RCP || x_op == OP_RSQ);
  assign fma_op = (x_op == OP_RCP) ? 2'd1 : (x_op == OP_RSQ) ? 2'd2 : 2'd0;

  ransac_fma u_fma (
    .clk        (clk),
    .en         (1'b1),
    .in_valid   (fma_in),
    .in_op      (fma_op),
    .in_a       (x_a),
    .in_b       (x_b),
    .in_c       (x_c),
    .out_valid  (fma_out_valid),
    .out_result (fma_result)
  );

  // destination beside the FMA pipeline
  logic                dst_valid [FMA_LATENCY];
  logic [REG_BITS-1:0] dst_pipe [FMA_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < FMA_LATENCY; i++) begin
        dst_valid[i] <= 1'b0;
      end
    end else begin
      dst_valid[0] <= fma_in;
      for (int i = 1; i < FMA_LATENCY; i++) begin
        dst_valid[i] <= dst_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    dst_pipe[0] <= x_dst;
    for (int i = 1; i < FMA_LATENCY; i++) begin
      dst_pipe[i] <= dst_pipe[i-1];
    end
  end

  logic                side_we;
  logic [REG_BITS-1:0] side_dst;
  logic [31:0]         side_result;
  logic                fix_we;
  logic [REG_BITS-1:0] fix_dst;
  logic [31:0]         fix_result;

  ransac_solver_side u_side (
    .clk          (clk),
    .rst_n        (rst_n),
    .x_valid      (x_valid),
    .x_op         (x_op),
    .x_ext        (x_ext),
    .x_ctx        (x_ctx),
    .x_dst        (x_dst),
    .x_a          (x_a),
    .x_b          (x_b),
    .x_c          (x_c),
    .x_field      (x_field),
    .x_field_frac (x_field_frac),
    .side_we      (side_we),
    .side_dst     (side_dst),
    .side_result  (side_result),
    .fix_we       (fix_we),
    .fix_dst      (fix_dst),
    .fix_result   (fix_result)
  );

  // The compiler never lets two results reach the write port in one cycle.
  logic fma_we;

  assign fma_we = dst_valid[FMA_LATENCY-1];

  always_comb begin
    if (fma_we) begin
      we    = 1'b1;
      waddr = dst_pipe[FMA_LATENCY-1];
      wdata = fma_result;
    end else if (fix_we) begin
      we    = 1'b1;
      waddr = fix_dst;
      wdata = fix_result;
    end else begin
      we    = side_we;
      waddr = side_dst;
      wdata = side_result;
    end
  end

  logic any_dst;

  always_comb begin
    any_dst = 1'b0;
    for (int i = 0; i < FMA_LATENCY; i++) begin
      any_dst = any_dst | dst_valid[i];
    end
  end

  assign pipe_busy = ir_valid || x_valid || any_dst || fix_we;

  // ================================================================
  // Hypothesis writer and results
  // ================================================================

  ransac_solver_hypwr u_hypwr (
    .clk         (clk),
    .rst_n       (rst_n),
    .trigger     (trigger),
    .count       (run_count),
    .hyp_first   (run_hyp[0]),
    .hyp_second  (run_hyp[1]),
    .quad_first  (run_quad[0]),
    .quad_second (run_quad[1]),
    .regs        (regs),
    .busy        (writer_busy),
    .done        (writer_done),
    .hyp_we      (hyp_we),
    .hyp_waddr   (hyp_waddr),
    .hyp_wdata   (hyp_wdata)
  );

  assign done      = writer_done | refine_done;
  assign stop_set  = regs[STOP_REG][30:0] != 31'd0;
  assign res_qw    = regs[RES_QW];
  assign res_qx    = regs[RES_QX];
  assign res_qy    = regs[RES_QY];
  assign res_qz    = regs[RES_QZ];
  assign res_tx    = regs[RES_TX];
  assign res_ty    = regs[RES_TY];
  assign res_tz    = regs[RES_TZ];
  assign res_flags = {regs[RES_REFINE_STOPPED][0], 3'b000, regs[RES_REFINED][0]};

endmodule
