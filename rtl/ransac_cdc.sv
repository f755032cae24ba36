// ------------------------------------------------------------------
// ransac_cdc.sv
// APB slave and request/acknowledge crossing to clk
// ------------------------------------------------------------------

module ransac_cdc (
  // APB side
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core side
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  output logic         req_write,
  output logic [11:0]  req_addr,
  output logic [31:0]  req_wdata,
  output logic [3:0]   req_strb,
  input  logic         resp_valid,
  input  logic [31:0]  resp_rdata,
  input  logic         resp_err
);

  // ------------------------------------------------------------------
  // pclk side
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    P_IDLE,
    P_PEND,
    P_WAIT,
    P_DONE
  } apb_state_t;

  // An access that finds the core in reset waits this many cycles before it
  // fails. The pclk view of the core reset lags the pin by up to four pclk
  // edges, and the wait lets an access in the first cycle after the reset
  // ends see the core come up.
  localparam logic [2:0] RESET_WAIT = 3'd4;

  apb_state_t   apb_state;
  logic         request;
  logic         core_up;
  logic         acknowledge_seen;
  logic [2:0]   reset_wait;
  logic         ready;
  logic         issue;

  logic         command_write;
  logic [11:0]  command_addr;
  logic [31:0]  command_wdata;
  logic [3:0]   command_strb;

  // signals held on the clk side
  logic         acknowledge;
  logic [31:0]  held_rdata;
  logic         held_err;

  ransac_sync u_core_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_up)
  );

  ransac_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // command capture, held while the request is up
  always_ff @(posedge pclk) begin
    if (apb_state == P_IDLE && apb_psel) begin
      command_write <= apb_pwrite;
      command_addr  <= apb_paddr;
      command_wdata <= apb_pwdata;
      command_strb  <= apb_pstrb;
    end
  end

  // A new request waits until the previous acknowledge has fallen.
  assign issue = core_up && !acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_state   <= P_IDLE;
      request     <= 1'b0;
      ready       <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      reset_wait  <= '0;
    end else begin
      case (apb_state)
        P_IDLE: begin
          reset_wait <= '0;
          if (apb_psel && issue) begin
            request   <= 1'b1;
            apb_state <= P_WAIT;
          end else if (apb_psel) begin
            apb_state <= P_PEND;
          end
        end

        P_PEND: begin
          if (issue) begin
            request   <= 1'b1;
            apb_state <= P_WAIT;
          end else if (!core_up && reset_wait == RESET_WAIT) begin
            ready       <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            apb_state   <= P_DONE;
          end else if (!core_up) begin
            reset_wait <= reset_wait + 3'd1;
          end
        end

        P_WAIT: begin
          if (!core_up) begin
            request     <= 1'b0;
            ready       <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            apb_state   <= P_DONE;
          end else if (acknowledge_seen) begin
            request     <= 1'b0;
            ready       <= 1'b1;
            apb_pslverr <= held_err;
            apb_prdata  <= held_rdata;
            apb_state   <= P_DONE;
          end
        end

        default: begin
          ready       <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state   <= P_IDLE;
        end
      endcase
    end
  end

  // no transfer completes while the APB side is in reset
  assign apb_pready = ready & presetn;

  // ------------------------------------------------------------------
  // clk side
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    C_IDLE,
    C_BUSY,
    C_ACK
  } core_state_t;

  core_state_t  core_state;
  logic         request_seen;
  logic         withdrawn;
  logic         accept;

  ransac_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign accept = core_state == C_IDLE && request_seen;

  // A request that falls before its response (an APB reset) is marked
  // withdrawn, and its response is dropped without an acknowledge, so no
  // stale answer can meet a later request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state  <= C_IDLE;
      req_valid   <= 1'b0;
      acknowledge <= 1'b0;
      withdrawn   <= 1'b0;
    end else begin
      req_valid <= accept;
      case (core_state)
        C_IDLE: begin
          withdrawn <= 1'b0;
          if (request_seen) begin
            core_state <= C_BUSY;
          end
        end

        C_BUSY: begin
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end
          if (resp_valid && request_seen && !withdrawn) begin
            acknowledge <= 1'b1;
            core_state  <= C_ACK;
          end else if (resp_valid) begin
            core_state <= C_IDLE;
          end
        end

        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state  <= C_IDLE;
          end
        end
      endcase
    end
  end

  // command capture, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= command_write;
      req_addr  <= command_addr;
      req_wdata <= command_wdata;
      req_strb  <= command_strb;
    end
  end

  // response, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (core_state == C_BUSY && resp_valid) begin
      held_rdata <= resp_rdata;
      held_err   <= resp_err;
    end
  end

endmodule
