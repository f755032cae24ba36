// ------------------------------------------------------------------
// solver_tb.sv
// Solver testbench against the cycle model
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module solver_tb;
  import ransac_pkg::*;

  localparam int CORR_LATENCY = 5;
  localparam int HYP_LATENCY  = 2;
  localparam int LIST_LATENCY = 3;
  localparam int SAMPLER_GAP  = 3;
  localparam int MAX_EVENTS   = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ================================================================
  // Vectors
  // ================================================================

  logic [95:0]  records [1024];
  logic [39:0]  quads [MAX_EVENTS];
  logic [19:0]  commands [MAX_EVENTS];
  logic [31:0]  inliers [256];
  logic [295:0] expect_writes [MAX_EVENTS];
  logic [31:0]  expect_dones [MAX_EVENTS];
  logic [260:0] expect_result [1];
  logic [31:0]  counts [4];
  int           command_total;
  int           quad_total;
  int           write_total;
  int           done_total;
  int           hyp_total;
  int           last_cycle;
  int           gnt_seed;

  initial begin
    $readmemh("records.hex", records);
    $readmemh("quads.hex", quads);
    $readmemh("commands.hex", commands);
    $readmemh("inliers.hex", inliers);
    $readmemh("writes.hex", expect_writes);
    $readmemh("dones.hex", expect_dones);
    $readmemh("result.hex", expect_result);
    $readmemh("counts.hex", counts);
    command_total = counts[0];
    quad_total    = counts[1];
    write_total   = counts[2];
    done_total    = counts[3];
  end

  // ================================================================
  // Design
  // ================================================================

  logic                cmd_valid;
  logic                cmd_ready;
  logic [1:0]          cmd_op;
  logic [HYP_BITS-1:0] cmd_hyp;
  logic [8:0]          cmd_listed;
  logic                cmd_list;
  logic                done;
  logic                samp_take;
  logic                samp_valid;
  logic [39:0]         samp_quad;
  logic                b_req;
  logic                b_buf;
  logic [9:0]          b_index;
  logic                b_gnt;
  logic                b_rvalid;
  logic [95:0]         b_record;
  logic                hyp_we;
  logic [HYP_BITS-1:0] hyp_waddr;
  logic [255:0]        hyp_wdata;
  logic                hyp_re;
  logic [HYP_BITS-1:0] hyp_raddr;
  logic                hyp_rvalid;
  logic [255:0]        hyp_rdata;
  logic                list_re;
  logic                list_sel;
  logic [7:0]          list_raddr;
  logic                list_rvalid;
  logic [31:0]         list_rdata;
  logic                res_valid;
  logic                res_ready;
  logic [31:0]         res_qw;
  logic [31:0]         res_qx;
  logic [31:0]         res_qy;
  logic [31:0]         res_qz;
  logic [31:0]         res_tx;
  logic [31:0]         res_ty;
  logic [31:0]         res_tz;
  logic [4:0]          res_flags;
  logic                active;

  ransac_solver dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_hyp     (cmd_hyp),
    .cmd_buf     (1'b0),
    .cmd_count   (11'd1024),
    .cmd_listed  (cmd_listed),
    .cmd_list    (cmd_list),
    .done        (done),
    .samp_take   (samp_take),
    .samp_valid  (samp_valid),
    .samp_quad   (samp_quad),
    .b_req       (b_req),
    .b_buf       (b_buf),
    .b_index     (b_index),
    .b_gnt       (b_gnt),
    .b_rvalid    (b_rvalid),
    .b_record    (b_record),
    .hyp_we      (hyp_we),
    .hyp_waddr   (hyp_waddr),
    .hyp_wdata   (hyp_wdata),
    .hyp_re      (hyp_re),
    .hyp_raddr   (hyp_raddr),
    .hyp_rvalid  (hyp_rvalid),
    .hyp_rdata   (hyp_rdata),
    .list_re     (list_re),
    .list_sel    (list_sel),
    .list_raddr  (list_raddr),
    .list_rvalid (list_rvalid),
    .list_rdata  (list_rdata),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_qw      (res_qw),
    .res_qx      (res_qx),
    .res_qy      (res_qy),
    .res_qz      (res_qz),
    .res_tx      (res_tx),
    .res_ty      (res_ty),
    .res_tz      (res_tz),
    .res_flags   (res_flags),
    .active      (active)
  );

  // ================================================================
  // Surroundings, cycle for cycle as in the model
  // ================================================================

  int           cycle;
  int           command_index;
  int           quad_index;
  int           sampler_wait;
  logic [10:0]  corr_pipe [CORR_LATENCY];
  logic [255:0] hyp_mem [NUM_HYP];
  logic         hyp_pipe_valid [HYP_LATENCY];
  logic [255:0] hyp_pipe [HYP_LATENCY];
  logic         list_pipe_valid [LIST_LATENCY];
  logic [31:0]  list_pipe [LIST_LATENCY];

  assign b_gnt       = 1'b1;
  assign b_rvalid    = corr_pipe[CORR_LATENCY-1][10];
  assign b_record    = records[corr_pipe[CORR_LATENCY-1][9:0]];
  assign hyp_rvalid  = hyp_pipe_valid[HYP_LATENCY-1];
  assign hyp_rdata   = hyp_pipe[HYP_LATENCY-1];
  assign list_rvalid = list_pipe_valid[LIST_LATENCY-1];
  assign list_rdata  = list_pipe[LIST_LATENCY-1];
  assign samp_quad   = quads[quad_index];
  assign cmd_op      = commands[command_index][19:18];
  assign cmd_hyp     = commands[command_index][17:12];
  assign cmd_listed  = commands[command_index][11:3];
  assign cmd_list    = commands[command_index][2];

  int  writes_seen;
  int  dones_seen;
  int  errors;
  logic result_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle         <= 0;
      command_index <= 0;
      cmd_valid     <= 1'b0;
      hyp_total     <= 0;
      quad_index    <= 0;
      samp_valid    <= 1'b1;
      sampler_wait  <= 0;
      res_ready     <= 1'b0;
      for (int i = 0; i < CORR_LATENCY; i++) corr_pipe[i] <= '0;
      for (int i = 0; i < HYP_LATENCY; i++) hyp_pipe_valid[i] <= 1'b0;
      for (int i = 0; i < LIST_LATENCY; i++) list_pipe_valid[i] <= 1'b0;
    end else begin
      cycle <= cycle + 1;

      // commands, hypotheses first and the refinement once they are done
      if (cmd_valid && cmd_ready) begin
        cmd_valid     <= 1'b0;
        command_index <= command_index + 1;
      end else if (!cmd_valid && command_index < command_total) begin
        if (commands[command_index][19:18] == 2'd0 || hyp_total >= counts[2]) begin
          cmd_valid <= 1'b1;
        end
      end
      if (done) begin
        hyp_total <= hyp_total + 1;
      end
      res_ready <= res_valid && !res_ready;

      // sampler
      if (samp_take) begin
        quad_index   <= quad_index + 1;
        samp_valid   <= 1'b0;
        sampler_wait <= SAMPLER_GAP;
      end else if (!samp_valid) begin
        if (sampler_wait > 1) begin
          sampler_wait <= sampler_wait - 1;
        end else if (quad_index < quad_total) begin
          samp_valid <= 1'b1;
        end
      end

      // stores
      corr_pipe[0] <= {b_req && b_gnt, b_index};
      for (int i = 1; i < CORR_LATENCY; i++) corr_pipe[i] <= corr_pipe[i-1];
      hyp_pipe_valid[0] <= hyp_re;
      hyp_pipe[0]       <= hyp_mem[hyp_raddr];
      for (int i = 1; i < HYP_LATENCY; i++) begin
        hyp_pipe_valid[i] <= hyp_pipe_valid[i-1];
        hyp_pipe[i]       <= hyp_pipe[i-1];
      end
      list_pipe_valid[0] <= list_re;
      list_pipe[0]       <= inliers[list_raddr];
      for (int i = 1; i < LIST_LATENCY; i++) begin
        list_pipe_valid[i] <= list_pipe_valid[i-1];
        list_pipe[i]       <= list_pipe[i-1];
      end
      if (hyp_we) begin
        hyp_mem[hyp_waddr] <= hyp_wdata;
      end
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      writes_seen <= 0;
      dones_seen  <= 0;
      errors      <= 0;
      result_seen <= 1'b0;
    end else begin
      if (hyp_we) begin
        if (writes_seen >= write_total
            || expect_writes[writes_seen] != {cycle, 8'(hyp_waddr), hyp_wdata}) begin
          $display("MISMATCH write %0d at cycle %0d: address %0d data %h", writes_seen, cycle,
                   hyp_waddr, hyp_wdata);
          $display("         expected %h", expect_writes[writes_seen]);
          errors <= errors + 1;
        end
        writes_seen <= writes_seen + 1;
      end
      if (done) begin
        if (dones_seen >= done_total || expect_dones[dones_seen] != cycle) begin
          $display("MISMATCH done %0d at cycle %0d, expected %0d", dones_seen, cycle,
                   expect_dones[dones_seen]);
          errors <= errors + 1;
        end
        dones_seen <= dones_seen + 1;
      end
      if (res_valid && !result_seen) begin
        result_seen <= 1'b1;
        if (expect_result[0] != {cycle, res_qw, res_qx, res_qy, res_qz, res_tx, res_ty, res_tz,
                                 res_flags}) begin
          $display("MISMATCH result at cycle %0d: %h %h %h %h %h %h %h flags %b", cycle,
                   res_qw, res_qx, res_qy, res_qz, res_tx, res_ty, res_tz, res_flags);
          $display("         expected %h", expect_result[0]);
          errors <= errors + 1;
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (command_index == command_total && !cmd_valid && dones_seen == done_total
          && (!res_valid));
    repeat (20) @(posedge clk);
    if (active) begin
      $display("MISMATCH the solver is still active");
      errors = errors + 1;
    end
    if (writes_seen != write_total || dones_seen != done_total) begin
      $display("MISMATCH %0d of %0d writes, %0d of %0d done pulses", writes_seen, write_total,
               dones_seen, done_total);
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("FAIL %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS %0d hypothesis writes, %0d done pulses, finished at cycle %0d", writes_seen,
             dones_seen, cycle);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $fatal(1);
  end

endmodule
