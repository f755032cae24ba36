// ------------------------------------------------------------------
// ransac_solver_fetch.sv
// Solver record prefetch, slot buffer and hypothesis buffer
// ------------------------------------------------------------------

module ransac_solver_fetch
  import ransac_pkg::*;
  import ransac_solver_map_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // jobs from the sequencer
  input  logic                 pair_start,
  input  logic [3:0]           pair_count,
  input  logic [79:0]          pair_index,
  input  logic                 list_start,
  input  logic [8:0]           list_entry,
  input  logic [3:0]           list_count,
  input  logic                 list_select,
  input  logic                 buffer,
  input  logic                 hyp_start,
  input  logic [HYP_BITS-1:0]  hyp_address,
  input  logic                 release_slots,
  input  logic                 flush,
  output logic                 slot_full,
  output logic                 busy,
  output logic                 hyp_loaded,

  // field read in the operand stage
  input  logic                 read_hyp,
  input  logic [2:0]           read_slot,
  input  logic [3:0]           read_field,
  output logic [17:0]          read_raw,
  output logic [4:0]           read_frac,

  // correspondence store port B
  output logic                 b_req,
  output logic                 b_buf,
  output logic [9:0]           b_index,
  input  logic                 b_gnt,
  input  logic                 b_rvalid,
  input  logic [95:0]          b_record,

  // hypothesis store read port
  output logic                 hyp_re,
  output logic [HYP_BITS-1:0]  hyp_raddr,
  input  logic                 hyp_rvalid,
  input  logic [255:0]         hyp_rdata,

  // inlier list read port
  output logic                 list_re,
  output logic                 list_sel,
  output logic [7:0]           list_raddr,
  input  logic                 list_rvalid,
  input  logic [31:0]          list_rdata
);

  typedef enum logic [2:0] {
    F_IDLE,
    F_LIST,
    F_LIST_WAIT,
    F_REQUEST,
    F_RETURN
  } fetch_state_t;

  fetch_state_t state;
  logic         from_list;
  logic [3:0]   count;
  logic [3:0]   issued;
  logic [3:0]   returned;
  logic [79:0]  indices;
  logic [79:0]  slots [NUM_SLOTS];
  logic [197:0] pose;

  // ================================================================
  // Requests
  // ================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= F_IDLE;
      b_req     <= 1'b0;
      list_re   <= 1'b0;
      slot_full <= 1'b0;
      returned  <= '0;
      issued    <= '0;
    end else begin
      list_re <= 1'b0;

      if (b_rvalid) begin
        returned <= returned + 1'b1;
      end

      case (state)
        F_IDLE: begin
          returned <= '0;
          issued   <= '0;
          if (pair_start) begin
            from_list <= 1'b0;
            count     <= pair_count;
            indices   <= pair_index >> 10;
            b_req     <= 1'b1;
            b_index   <= pair_index[9:0];
            b_buf     <= buffer;
            state     <= F_REQUEST;
          end else if (list_start) begin
            from_list  <= 1'b1;
            count      <= list_count;
            list_re    <= 1'b1;
            list_sel   <= list_select;
            list_raddr <= list_entry[7:0];
            b_buf      <= buffer;
            state      <= F_LIST;
          end
        end

        F_LIST: begin
          state <= F_LIST_WAIT;
        end

        F_LIST_WAIT: begin
          if (list_rvalid) begin
            b_req   <= 1'b1;
            b_index <= list_rdata[9:0];
            state   <= F_REQUEST;
          end
        end

        F_REQUEST: begin
          if (b_gnt) begin
            issued <= issued + 1'b1;
            if (issued + 1'b1 == count) begin
              b_req <= 1'b0;
              state <= F_RETURN;
            end else if (from_list) begin
              b_req      <= 1'b0;
              list_re    <= 1'b1;
              list_raddr <= list_raddr + 1'b1;
              state      <= F_LIST;
            end else begin
              b_index <= indices[9:0];
              indices <= indices >> 10;
            end
          end
        end

        F_RETURN: begin
          if (returned + 4'(b_rvalid) == count) begin
            slot_full <= 1'b1;
            state     <= F_IDLE;
          end
        end

        default: begin
          state <= F_IDLE;
        end
      endcase

      if (release_slots || flush) begin
        slot_full <= 1'b0;
      end
    end
  end

  assign busy = state != F_IDLE;

  // records in the order they were asked for
  always_ff @(posedge clk) begin
    if (b_rvalid) begin
      slots[returned[2:0]] <= b_record[79:0];
    end
  end

  // ================================================================
  // Hypothesis of the winner
  // ================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hyp_re     <= 1'b0;
      hyp_loaded <= 1'b0;
    end else begin
      hyp_re <= hyp_start;
      if (hyp_start) begin
        hyp_raddr <= hyp_address;
      end
      if (hyp_rvalid) begin
        hyp_loaded <= 1'b1;
      end
      if (flush) begin
        hyp_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hyp_rvalid) begin
      pose <= hyp_rdata[HYP_S_LSB-1:0];
    end
  end

  // ================================================================
  // Field read
  // ================================================================

  logic [79:0] record;

  assign record = slots[read_slot];

  always_comb begin
    read_raw  = 18'd0;
    read_frac = 5'd0;
    if (read_hyp) begin
      if (read_field < 4'd9) begin
        read_raw  = 18'(signed'(pose[16 * read_field +: 16]));
        read_frac = 5'd14;
      end else begin
        read_raw  = pose[HYP_T_LSB + 18 * (32'(read_field) - 9) +: 18];
        read_frac = 5'd0;
      end
    end else begin
      read_raw  = 18'(signed'(record[16 * read_field[2:0] +: 16]));
      read_frac = (read_field[2:0] >= 3'd3) ? 5'd13 : 5'd0;
    end
  end

endmodule
