// Register map, run control and event counters in the core clock domain.
module mte_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  // crossing from the APB side, held in pclk flops while apb_request is up
  input  logic            apb_request,
  input  logic            apb_write,
  input  logic [9:0]      apb_addr,       // word address, paddr[11:2]
  input  logic [31:0]     apb_wdata,
  input  logic [3:0]      apb_strb,
  output logic            apb_ack,
  output logic [31:0]     apb_rdata,
  output logic            apb_error,
  output logic            irq_level,
  input  logic            apb_core_ready, // the APB side's core-reset flag, on pclk
  // run control
  output logic            run_start,      // first cycle of a run
  output logic            run_active,     // a run is marking or draining
  output logic            marking_open,   // caches invalidated, marking not ended
  input  logic            marking_end,
  input  logic            run_done,
  input  logic            ar_idle,
  input  logic            aw_idle,
  input  logic            grants_off,
  input  logic            queues_empty,
  // configuration
  output logic [34:0]     heap_base,      // HEAP_BASE[47:13]
  output logic [34:0]     heap_limit,     // HEAP_LIMIT[47:13]
  output logic [42:0]     root_base,      // ROOT_BASE[47:5]
  output logic [31:0]     root_count,
  output logic            drain,
  // status and events
  input  logic            spill_any,
  input  logic [7:0]      sts_spill_seen,
  input  logic [7:0]      sts_error,
  input  logic [7:0]      sts_marked,
  input  logic [7:0][2:0] sts_dropped,
  input  logic [2:0]      lane_dropped,
  input  logic            read_error,
  input  logic            write_error,
  input  logic [7:0]      slice_error,
  // slices
  output logic            cfg_we,
  output logic [3:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  output logic            ctl_start,
  output logic            ctl_abort
);

  localparam int NUM_CTX = 16;                 // the slice's default context count
  localparam logic [3:0] OPEN_DELAY = 4'd8;    // START to marking_open, see below

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_MARKED = 10'h014;
  localparam logic [9:0] ADDR_CYCLES = 10'h015;
  localparam logic [9:0] ADDR_DROPPED = 10'h016;

  // CONFIGURATION WORDS
  // HEAP_BASE, HEAP_LIMIT, BITMAP_BASE, TYPE_BASE, ROOT_BASE (each low, high),
  // ROOT_COUNT, SPILL_BASE (low, high), SPILL_SIZE, CTX_LIMIT. Slice word 16
  // marks a register the slices do not hold.
  localparam int CONFIG_WORDS = 15;
  localparam int CTX_WORD = 14;
  localparam logic [9:0] CONFIG_ADDR [CONFIG_WORDS] = '{
    10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00a, 10'h00b,
    10'h00c, 10'h00d, 10'h00e, 10'h010, 10'h011, 10'h012, 10'h013};
  localparam int FIELD_LSB [CONFIG_WORDS] = '{
    13, 0, 13, 0, 4, 0, 3, 0, 5, 0, 0, 4, 0, 4, 0};
  localparam int FIELD_WIDTH [CONFIG_WORDS] = '{
    19, 16, 19, 16, 28, 16, 29, 16, 27, 16, 32, 28, 16, 28, 5};
  localparam logic [4:0] SLICE_WORD [CONFIG_WORDS] = '{
    5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7,
    5'd16, 5'd16, 5'd16, 5'd8, 5'd9, 5'd10, 5'd11};
  localparam logic [4:0] CTX_LIMIT_RESET = 5'd16;

  // ===== APB CROSSING =====
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;
  logic          request_synced;
  logic          armed;
  logic          capture;
  logic          access_write;
  logic [9:0]    access_addr;
  logic [31:0]   access_wdata;
  logic [3:0]    access_strb;
  logic          execute;
  logic [31:0]   read_value;
  logic          refused;

  mte_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_request),
    .q     (request_synced)
  );

  // After a core reset a request is taken only once the APB side's
  // core-reset flag has been seen to fall and to rise again, and then the
  // request low. The flag falls two pclk edges after rst_n falls, so a short
  // core reset can end here before the APB side knows of it; until the flag
  // has fallen, the APB side may still take an access that it will refuse
  // when the flag falls, and this side must not perform it. The APB side
  // raises no request while the flag is down, and the flag rises at least
  // one pclk cycle before the first request after it. A fall of the flag
  // also disarms. Both synchronizers leave reset at 0, so their outputs
  // count only from the second cycle.
  logic [1:0] sync_settle;
  logic       ready_synced;
  logic       ready_dropped;

  mte_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_core_ready),
    .q     (ready_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      sync_settle <= '0;
    else
      sync_settle <= {sync_settle[0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_dropped <= 1'b0;
    else if (sync_settle[1] && !ready_synced)
      ready_dropped <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (sync_settle[1] && !ready_synced)
      armed <= 1'b0;
    else if (sync_settle[1] && ready_dropped && !request_synced)
      armed <= 1'b1;
  end

  assign capture = (access_state == ACCESS_IDLE) && request_synced && armed;
  assign execute = (access_state == ACCESS_EXECUTE);

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= apb_write;
      access_addr <= apb_addr;
      access_wdata <= apb_wdata;
      access_strb <= apb_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      apb_ack <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (capture)
            access_state <= ACCESS_EXECUTE;
        end

        ACCESS_EXECUTE: begin
          access_state <= ACCESS_ACK;
          apb_ack <= 1'b1;
        end

        default: begin
          if (!request_synced) begin
            access_state <= ACCESS_IDLE;
            apb_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The reply has no reset. The APB side learns of a core reset two pclk
  // edges after this side does, and in that time it may still take the
  // reply of an access performed before the reset: the reply must then be
  // that access's own. It is loaded when an access executes, and no access
  // executes after a core reset until the APB side has seen that reset
  // (armed above).
  always_ff @(posedge clk) begin
    if (execute) begin
      apb_rdata <= access_write ? 32'd0 : read_value;
      apb_error <= refused;
    end
  end

  // ===== DECODE =====
  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_MARK,
    RUN_STOP
  } run_state_t;

  run_state_t run_state;
  logic       busy;
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic [CONFIG_WORDS-1:0] config_select;
  logic        config_hit;
  logic        ctx_in_range;
  logic        ctrl_write;
  logic        refuse_start;
  logic        refuse_config;
  logic        config_write;
  logic        start_accept;
  logic        abort_accept;
  logic        status_write;
  logic [31:0] config_value [CONFIG_WORDS];
  logic [31:0] config_read;
  logic [4:0]  selected_slice_word;
  logic [31:0] selected_field_mask;

  assign busy = (run_state != RUN_IDLE);
  assign byte_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};

  // A write keeps the bytes whose strobe is 0
  assign merged = (read_value & ~byte_mask) | (access_wdata & byte_mask);

  for (genvar w = 0; w < CONFIG_WORDS; w++) begin : g_select
    assign config_select[w] = (access_addr == CONFIG_ADDR[w]);
  end

  assign config_hit = |config_select;
  assign ctx_in_range = (merged[31:5] == 27'd0) && (merged[4:0] >= 5'd8) && (merged[4:0] <= 5'(NUM_CTX));

  assign ctrl_write = execute && access_write && (access_addr == ADDR_CTRL) && access_strb[0];
  assign refuse_start = ctrl_write && access_wdata[0] && busy;
  assign refuse_config = execute && access_write && config_hit
                         && (busy || (config_select[CTX_WORD] && !ctx_in_range));
  assign refused = refuse_start || refuse_config;
  assign config_write = execute && access_write && config_hit && !refuse_config;
  assign start_accept = ctrl_write && access_wdata[0] && !busy;
  assign abort_accept = ctrl_write && access_wdata[2] && !refuse_start && (run_state == RUN_MARK);
  assign status_write = execute && access_write && (access_addr == ADDR_STATUS) && access_strb[0];

  // ===== CONFIGURATION REGISTERS =====
  // Each word has its own clock gate, opened by its write and by reset.
  for (genvar w = 0; w < CONFIG_WORDS; w++) begin : g_config
    logic                      gclk;
    logic [FIELD_WIDTH[w]-1:0] value;

    mte_clk_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (config_write && config_select[w])),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    if (w == CTX_WORD) begin : g_ctx
      always_ff @(posedge gclk) begin
        if (!rst_n)
          value <= CTX_LIMIT_RESET;
        else
          value <= merged[FIELD_LSB[w] +: FIELD_WIDTH[w]];
      end
    end else begin : g_plain
      always_ff @(posedge gclk) begin
        if (!rst_n)
          value <= '0;
        else
          value <= merged[FIELD_LSB[w] +: FIELD_WIDTH[w]];
      end
    end

    assign config_value[w] = 32'(value) << FIELD_LSB[w];
  end

  assign heap_base = {g_config[1].value, g_config[0].value};
  assign heap_limit = {g_config[3].value, g_config[2].value};
  assign root_base = {g_config[9].value, g_config[8].value};
  assign root_count = g_config[10].value;

  always_comb begin
    config_read = '0;
    selected_slice_word = '0;
    selected_field_mask = '0;
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      config_read = config_read | ({32{config_select[w]}} & config_value[w]);
      selected_slice_word = selected_slice_word | ({5{config_select[w]}} & SLICE_WORD[w]);
      selected_field_mask = selected_field_mask
        | ({32{config_select[w]}} & 32'((64'd1 << FIELD_WIDTH[w]) - 64'd1) << FIELD_LSB[w]);
    end
  end

  // Broadcast to the slices, two register stages across the strip. Address
  // and data change only with a write, so the long wires stay quiet.
  logic        cfg_we_q1;
  logic [3:0]  cfg_addr_q1;
  logic [31:0] cfg_wdata_q1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_we_q1 <= 1'b0;
      cfg_addr_q1 <= '0;
      cfg_wdata_q1 <= '0;
    end else begin
      cfg_we_q1 <= config_write && !selected_slice_word[4];
      if (config_write) begin
        cfg_addr_q1 <= selected_slice_word[3:0];
        cfg_wdata_q1 <= merged & selected_field_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_we <= cfg_we_q1;
      if (cfg_we_q1) begin
        cfg_addr <= cfg_addr_q1;
        cfg_wdata <= cfg_wdata_q1;
      end
    end
  end

  // ===== STATUS INPUTS =====
  // Two register stages bring the slices' status across the strip.
  logic [7:0]      marked_q1;
  logic [7:0]      marked_q2;
  logic [7:0][2:0] dropped_q1;
  logic [7:0][2:0] dropped_q2;
  logic [2:0]      lane_dropped_q1;
  logic [2:0]      lane_dropped_q2;
  logic [7:0]      sts_error_q1;
  logic [7:0]      sts_error_q2;
  logic [7:0]      sts_error_q3;
  logic [7:0]      spill_seen_q1;
  logic            spill_seen_q2;
  logic            spill_active_q;
  logic            read_error_q1;
  logic            write_error_q1;
  logic [7:0]      slice_error_q1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked_q1 <= '0;
      marked_q2 <= '0;
      dropped_q1 <= '0;
      dropped_q2 <= '0;
      lane_dropped_q1 <= '0;
      lane_dropped_q2 <= '0;
      sts_error_q1 <= '0;
      sts_error_q2 <= '0;
      sts_error_q3 <= '0;
      spill_seen_q1 <= '0;
      spill_seen_q2 <= 1'b0;
      spill_active_q <= 1'b0;
      read_error_q1 <= 1'b0;
      write_error_q1 <= 1'b0;
      slice_error_q1 <= '0;
    end else begin
      marked_q1 <= sts_marked;
      marked_q2 <= marked_q1;
      dropped_q1 <= sts_dropped;
      dropped_q2 <= dropped_q1;
      lane_dropped_q1 <= lane_dropped;
      lane_dropped_q2 <= lane_dropped_q1;
      sts_error_q1 <= sts_error;
      sts_error_q2 <= sts_error_q1;
      sts_error_q3 <= sts_error_q2;
      spill_seen_q1 <= sts_spill_seen;
      spill_seen_q2 <= |spill_seen_q1;
      spill_active_q <= spill_any;
      read_error_q1 <= read_error;
      write_error_q1 <= write_error;
      slice_error_q1 <= slice_error;
    end
  end

  // ===== ERRORS =====
  // sts_error is sticky in the slice until its start, so only its rising edge
  // counts. A slice error without an error response to that slice is a spill
  // area overflow.
  logic [7:0] response_seen;
  logic [7:0] sts_error_rise;
  logic       overflow_event;
  logic       error_event;

  assign sts_error_rise = sts_error_q2 & ~sts_error_q3;
  assign overflow_event = |(sts_error_rise & ~response_seen & ~slice_error_q1);
  assign error_event = busy && (read_error_q1 || write_error_q1 || overflow_event);

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept)
      response_seen <= '0;
    else
      response_seen <= response_seen | slice_error_q1;
  end

  // ===== RUN CONTROL =====
  logic [3:0] open_count;
  logic       stop_q1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (start_accept)
            run_state <= RUN_MARK;
        end

        RUN_MARK: begin
          if (run_done || abort_accept || error_event)
            run_state <= RUN_STOP;
        end

        default: begin
          if (ar_idle && aw_idle && grants_off && queues_empty)
            run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  assign run_active = (run_state == RUN_MARK);

  // START takes effect in cycle 0, when run_start is high. ctl_start is at
  // the slices' ports in cycle 1; a slice registers it at the port and in its
  // control register and clears its valid bits at the end of cycle 3.
  // marking_open rises in cycle 9 and bar_ready in cycle 10, so the first
  // barrier reference reaches a bank queue in cycle 15 at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n || start_accept)
      open_count <= '0;
    else if (run_active && (open_count != OPEN_DELAY))
      open_count <= open_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      marking_open <= 1'b0;
      stop_q1 <= 1'b0;
      ctl_start <= 1'b0;
      ctl_abort <= 1'b0;
    end else begin
      run_start <= start_accept;
      marking_open <= run_active && (open_count == OPEN_DELAY) && !marking_end;
      stop_q1 <= run_active && !run_done && (abort_accept || error_event);
      ctl_start <= run_start;
      ctl_abort <= stop_q1;
    end
  end

  // ===== CONTROL AND STATUS =====
  logic drain_q;
  logic irq_enable;
  logic done_q;
  logic error_q;
  logic cause_read;
  logic cause_write;
  logic cause_overflow;

  assign drain = drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
      irq_enable <= 1'b0;
    end else if (ctrl_write && !refuse_start) begin
      drain_q <= access_wdata[1];
      irq_enable <= access_wdata[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      done_q <= 1'b0;
      error_q <= 1'b0;
      cause_read <= 1'b0;
      cause_write <= 1'b0;
      cause_overflow <= 1'b0;
    end else begin
      if (run_active && run_done)
        done_q <= 1'b1;
      else if (status_write && access_wdata[1])
        done_q <= 1'b0;

      if (error_event)
        error_q <= 1'b1;
      else if (status_write && access_wdata[2])
        error_q <= 1'b0;

      if (busy && read_error_q1)
        cause_read <= 1'b1;
      if (busy && write_error_q1)
        cause_write <= 1'b1;
      if (busy && overflow_event)
        cause_overflow <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_level <= 1'b0;
    else
      irq_level <= irq_enable && (done_q || error_q);
  end

  // ===== COUNTERS =====
  logic [3:0]  marked_sum;
  logic [5:0]  dropped_sum;
  logic [3:0]  marked_ones;
  logic [5:0]  dropped_total;
  logic [31:0] marked_count;
  logic [31:0] cycle_count;
  logic [31:0] dropped_count;

  always_comb begin
    marked_ones = '0;
    dropped_total = 6'(lane_dropped_q2);
    for (int s = 0; s < 8; s++) begin
      marked_ones = marked_ones + 4'(marked_q2[s]);
      dropped_total = dropped_total + 6'(dropped_q2[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked_sum <= '0;
      dropped_sum <= '0;
    end else begin
      marked_sum <= marked_ones;
      dropped_sum <= dropped_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      marked_count <= '0;
      cycle_count <= '0;
      dropped_count <= '0;
    end else begin
      marked_count <= marked_count + 32'(marked_sum);
      dropped_count <= dropped_count + 32'(dropped_sum);
      if (run_active)
        cycle_count <= cycle_count + 32'd1;
    end
  end

  // ===== READ DATA =====
  always_comb begin
    read_value = config_read;
    case (access_addr)
      ADDR_CTRL:    read_value = {28'd0, irq_enable, 1'b0, drain_q, 1'b0};
      ADDR_STATUS:  read_value = {21'd0, cause_overflow, cause_write, cause_read, 3'd0,
                                  spill_seen_q2, spill_active_q, error_q, done_q, busy};
      ADDR_MARKED:  read_value = marked_count;
      ADDR_CYCLES:  read_value = cycle_count;
      ADDR_DROPPED: read_value = dropped_count;
      default:      read_value = config_read;
    endcase
  end

endmodule
