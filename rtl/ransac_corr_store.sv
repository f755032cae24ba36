// ------------------------------------------------------------------
// ransac_corr_store.sv
// Correspondence buffers with two read ports
// ------------------------------------------------------------------

module ransac_corr_store (
  input  logic        clk,
  input  logic        rst_n,

  // load unit
  input  logic        wr_en,
  input  logic        wr_buf,
  input  logic [9:0]  wr_index,
  input  logic [95:0] wr_record,

  // port A, scoring and inlier pass
  input  logic        a_req,
  input  logic        a_buf,
  input  logic [9:0]  a_index,
  output logic        a_rvalid,
  output logic [95:0] a_record,

  // port B, solver
  input  logic        b_req,
  input  logic        b_buf,
  input  logic [9:0]  b_index,
  output logic        b_gnt,
  output logic        b_rvalid,
  output logic [95:0] b_record
);

  // request register, macro, buffer register, port register, and for B
  // one more stage on the way west
  localparam int CORR_RD_LAT_A = 4;
  localparam int CORR_RD_LAT_B = 5;

  // ================================================================
  // Grant
  // ================================================================

  // Combinational by definition: a grant is refused in the very cycle
  // that port A asks for the same buffer.
  assign b_gnt = !(a_req && a_buf == b_buf);

  // ================================================================
  // Request registers
  // ================================================================

  // stage k of a port's valid pipe is high k + 1 cycles after its request
  logic [CORR_RD_LAT_A-1:0] a_stage;
  logic [CORR_RD_LAT_B-1:0] b_stage;
  logic                     a_buf_q;
  logic [9:0]               a_index_q;
  logic                     b_buf_q;
  logic [9:0]               b_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_stage <= '0;
      b_stage <= '0;
    end else begin
      a_stage <= {a_stage[CORR_RD_LAT_A-2:0], a_req};
      b_stage <= {b_stage[CORR_RD_LAT_B-2:0], b_req && b_gnt};
    end
  end

  assign a_rvalid = a_stage[CORR_RD_LAT_A-1];
  assign b_rvalid = b_stage[CORR_RD_LAT_B-1];

  always_ff @(posedge clk) begin
    if (a_req) begin
      a_buf_q   <= a_buf;
      a_index_q <= a_index;
    end
    if (b_req && b_gnt) begin
      b_buf_q   <= b_buf;
      b_index_q <= b_index;
    end
  end

  // ================================================================
  // Banks
  // ================================================================

  // bank 4*buf + index[1:0], word index[9:2]
  logic [7:0]  bank_read;
  logic [7:0]  bank_read_q;
  logic [95:0] bank_rdata [8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_read_q <= '0;
    else
      bank_read_q <= bank_read;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic       BUF_ID  = 1'(bank / 4);
    localparam logic [1:0] BANK_ID = 2'(bank % 4);

    logic        write_hit;
    logic        a_hit;
    logic        b_hit;
    logic        ce;
    logic [7:0]  word;
    logic [63:0] point_rdata;
    logic [31:0] bearing_rdata;

    assign bank_rdata[bank] = {point_rdata[63:48], bearing_rdata, point_rdata[47:0]};

    assign write_hit = wr_en && wr_buf == BUF_ID && wr_index[1:0] == BANK_ID;
    assign a_hit = a_stage[0] && a_buf_q == BUF_ID && a_index_q[1:0] == BANK_ID;
    assign b_hit = b_stage[0] && b_buf_q == BUF_ID && b_index_q[1:0] == BANK_ID;
    assign bank_read[bank] = !write_hit && (a_hit || b_hit);
    assign ce = write_hit || a_hit || b_hit;

    always_comb begin
      if (write_hit)
        word = wr_index[9:2];
      else if (a_hit)
        word = a_index_q[9:2];
      else
        word = b_index_q[9:2];
    end

    // {id, z, y, x}
    ransac_sram_256x64 u_point (
      .clk   (clk),
      .ce    (ce),
      .we    (write_hit),
      .addr  (word),
      .wdata ({wr_record[95:80], wr_record[47:0]}),
      .rdata (point_rdata)
    );

    // {v, u}
    ransac_sram_256x32 u_bearing (
      .clk   (clk),
      .ce    (ce),
      .we    (write_hit),
      .addr  (word),
      .wdata (wr_record[79:48]),
      .rdata (bearing_rdata)
    );

  end

  // ================================================================
  // Buffer registers
  // ================================================================

  // Each buffer is read by one port at most, so one register per buffer
  // takes the bank that was read, in the cycle its data is out.
  logic [95:0] buffer_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [95:0] selected;

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < 4; bank++)
        if (bank_read_q[4*buffer + bank])
          selected = selected | bank_rdata[4*buffer + bank];
    end

    always_ff @(posedge clk) begin
      if (|bank_read_q[4*buffer +: 4])
        buffer_data[buffer] <= selected;
    end
  end

  // ================================================================
  // Port registers
  // ================================================================

  logic        a_buf_qq;
  logic        a_buf_qqq;
  logic        b_buf_qq;
  logic        b_buf_qqq;
  logic [95:0] b_record_q;

  always_ff @(posedge clk) begin
    a_buf_qq  <= a_buf_q;
    a_buf_qqq <= a_buf_qq;
    b_buf_qq  <= b_buf_q;
    b_buf_qqq <= b_buf_qq;
  end

  always_ff @(posedge clk) begin
    if (a_stage[2])
      a_record <= buffer_data[a_buf_qqq];
    if (b_stage[2])
      b_record_q <= buffer_data[b_buf_qqq];
    if (b_stage[3])
      b_record <= b_record_q;
  end

endmodule
