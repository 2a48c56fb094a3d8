// APB4 completer in the pclk domain; each access crosses to the core clock by a four-phase handshake.
module mte_apb (
  input  logic        pclk,
  input  logic        prst_n,          // presetn, asserted and released on pclk edges
  input  logic        prst_clear_n,    // presetn, asserted at once, released on a pclk edge
  input  logic        core_reset_n,    // rst_n pin, asynchronous
  input  logic        test_mode,
  // APB4
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,           // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  // crossing to mte_regs
  output logic        apb_request,
  output logic        apb_write,
  output logic [9:0]  apb_addr,
  output logic [31:0] apb_wdata,
  output logic [3:0]  apb_strb,
  input  logic        apb_ack,
  input  logic [31:0] apb_rdata,
  input  logic        apb_error,
  input  logic        irq_level,
  output logic        core_ready       // to the core side, which takes requests only after it rises
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACK,
    APB_WAIT_RELEASE
  } apb_state_t;

  apb_state_t state;
  logic       ack_synced;
  logic [1:0] settle;
  logic       settled;
  logic       start;
  logic       refuse_new;
  logic       refuse_held;
  logic       reply;

  // CORE RESET FLAG
  // rst_n is brought into pclk through a reset synchronizer of its own: the
  // asynchronous clear catches a core reset of any length, which a plain
  // two-flop synchronizer could miss between two pclk edges. The flag falls
  // at the second pclk edge after rst_n falls, so a short core reset can be
  // over on the clk side before the flag shows it. The core side therefore
  // takes a request only after it has seen this flag fall and rise again
  // since its own reset (mte_regs): an access that this side refuses because
  // the flag fell, or that it took while the flag was still up, is never
  // performed. The flag rises at the fourth pclk edge after rst_n rises,
  // well after the core's own synchronizer (four clk edges).
  mte_rst_sync u_core_flag (
    .clk         (pclk),
    .rst_async_n (core_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_ready)
  );

  mte_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (apb_ack),
    .q     (ack_synced)
  );

  mte_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (irq_level),
    .q     (irq)
  );

  // After presetn the synchronizers above need two cycles before their
  // outputs mean anything; an access waits that long. The count is cleared
  // at once with the state below and held until prst_n has released.
  always_ff @(posedge pclk or negedge prst_clear_n) begin
    if (!prst_clear_n)
      settle <= '0;
    else if (!prst_n)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  assign settled = settle[1];

  // ACCESS
  // An access starts in its setup phase, or in its access phase if the setup
  // phase fell in the APB reset. pready stays up until the access phase sees it.
  // The core answers every request that it takes; this side answers on its
  // own only with a refusal, when the core-reset flag is down. The core's
  // reply fields keep their values through a core reset (mte_regs), so a
  // reply taken while the flag still lags a core reset is the reply of the
  // access that the core performed.
  assign start = (state == APB_IDLE) && psel && !pready && settled && !ack_synced;
  assign refuse_new = start && !core_ready;
  assign refuse_held = (state == APB_WAIT_ACK) && !core_ready;
  assign reply = (state == APB_WAIT_ACK) && core_ready && ack_synced;

  // The held access has no reset: presetn in the middle of an access drops
  // the request but never changes what the clk side may still be reading.
  always_ff @(posedge pclk) begin
    if (start) begin
      apb_write <= pwrite;
      apb_addr <= paddr[11:2];
      apb_wdata <= pwdata;
      apb_strb <= pstrb;
    end
  end

  // presetn clears the state, the request and the reply at once: a transfer
  // cut by presetn is abandoned whole, and its reply, even one already on
  // its way back, can never complete the requester's next transfer.
  always_ff @(posedge pclk or negedge prst_clear_n) begin
    if (!prst_clear_n) begin
      state <= APB_IDLE;
      apb_request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      if (pready && psel && penable)
        pready <= 1'b0;

      case (state)
        APB_IDLE: begin
          if (refuse_new) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (start) begin
            state <= APB_WAIT_ACK;
            apb_request <= 1'b1;
          end
        end

        APB_WAIT_ACK: begin
          if (refuse_held) begin
            state <= APB_WAIT_RELEASE;
            apb_request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (reply) begin
            state <= APB_WAIT_RELEASE;
            apb_request <= 1'b0;
            pready <= 1'b1;
            pslverr <= apb_error;
          end
        end

        default: begin
          if (!ack_synced)
            state <= APB_IDLE;
        end
      endcase
    end
  end

  // Read data go with pready; a refusal reads 0.
  always_ff @(posedge pclk) begin
    if (refuse_new || refuse_held)
      prdata <= '0;
    else if (reply)
      prdata <= apb_rdata;
  end

endmodule
