// Mark stack: sixteen entries in flops over the stack SRAM and the slice's spill area in memory.
module mte_stack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic         aborting,
  input  logic [43:0]  cfg_spill_base,
  input  logic [27:0]  cfg_spill_size,

  // Bank and contexts
  input  logic         push_valid,
  input  logic [47:0]  push_ref,
  output logic         stk_push_ok,
  output logic         stk_pop_valid,
  output logic [47:0]  stk_pop_ref,
  input  logic         stk_pop_ready,

  // Fill reads (read class 3)
  output logic         rd_valid,
  output logic [47:0]  rd_addr,
  output logic [3:0]   rd_len,
  output logic [7:0]   rd_id,
  input  logic         rd_ready,
  input  logic         rs_valid,
  input  logic [7:0]   rs_id,
  input  logic [255:0] rs_data,
  input  logic         rs_last,
  input  logic         rs_err,

  // Spill writes (write class 0)
  output logic         wr_valid,
  output logic [47:0]  wr_addr,
  output logic [127:0] wr_data,
  output logic [7:0]   wr_id,
  input  logic         wr_ready,
  input  logic         wb_valid,
  input  logic [7:0]   wb_id,
  input  logic         wb_err,

  output logic         stack_empty,
  output logic         stack_spilling,
  output logic         stack_overflow
);

  // Flop marks. The flops spill to the SRAM from SPILL_HIGH entries down to
  // SPILL_LOW, one entry a cycle, so a push every cycle holds them at
  // SPILL_HIGH and stk_push_ok stays 1 (it needs at most PUSH_OK_MAX entries
  // used). They refill from REFILL_LOW up to REFILL_HIGH, early enough that a
  // pop every cycle finds an entry despite the SRAM read latency.
  localparam int SPILL_HIGH = 10;
  localparam int SPILL_LOW = 6;
  localparam int REFILL_LOW = 2;
  localparam int REFILL_HIGH = 6;
  localparam int PUSH_OK_MAX = 11;

  // SRAM marks. A memory spill of SPILL_PAIRS 16-byte writes starts at
  // MEMORY_SPILL_MARK entries used, so the SRAM still takes sixteen flop
  // spills while the block's first reads and writes go out. A memory fill of
  // up to FILL_BEATS beats (sixteen entries) starts at MEMORY_FILL_MARK or
  // fewer, far enough below the spill mark that a spilled block is not read
  // straight back. One fill is in flight at a time, with a landing slot per
  // beat.
  localparam int MEMORY_SPILL_MARK = 240;
  localparam int SPILL_PAIRS = 8;
  localparam int FILL_BEATS = 4;
  localparam int MEMORY_FILL_MARK = 176;

  localparam logic [7:0] FILL_ID = 8'd3;
  localparam logic [7:0] SPILL_ID = 8'd0;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_REQUEST,
    FILL_WAIT,
    FILL_DRAIN
  } fill_state_t;

  logic        flush;

  // FLOP STACK
  logic [47:0]       entry [16];
  logic [3:0]        head;
  logic [4:0]        count;
  logic              refill_pending;
  logic              flop_spill_mode;
  logic              refill_mode;

  // SRAM RING
  logic [7:0]        sram_top;
  logic [7:0]        sram_bottom;
  logic [8:0]        sram_used;
  logic [8:0]        sram_count;
  logic              sram_ce;
  logic              sram_we;
  logic [7:0]        sram_addr;
  logic [63:0]       sram_wdata;
  logic [63:0]       sram_rdata;
  logic [15:0]       sram_rdata_unused;

  // MEMORY SPILL
  logic [43:0]       mem_top;
  logic [27:0]       mem_pairs;
  logic [3:0]        block_left;
  logic [1:0]        claim;
  logic              spill_read_pending;
  logic              spill_read_slot;
  logic [1:0][47:0]  pair_entry;
  logic [43:0]       pair_addr;
  logic              wr_valid_q;
  logic [5:0]        writes_out;
  logic              spilling_q;
  logic              overflow_q;
  logic              memory_error;

  // MEMORY FILL
  fill_state_t       fill_state;
  logic [42:0]       fill_beat_addr;
  logic [1:0]        fill_last_beat;
  logic [1:0]        fill_beat;
  logic [15:0]       fill_keep;
  logic [7:0]        fill_base;
  logic [4:0]        fill_entries;
  logic [47:0]       landing [16];
  logic [15:0]       landing_valid;

  assign flush = start || aborting;

  // POP AND PUSH
  logic [3:0]  top_index;
  logic [3:0]  tail_index;
  logic [3:0]  refill_index;
  logic [3:0]  push_index;
  logic        push;
  logic        pop;

  assign top_index = head - 4'd1;
  assign tail_index = head - count[3:0];
  assign refill_index = tail_index - 4'd1;

  assign stk_pop_valid = (count != 5'd0) && !flush;
  assign stk_pop_ref = entry[top_index];

  assign push = push_valid && !flush;
  assign pop = stk_pop_valid && stk_pop_ready;

  // A push in the cycle of a pop takes the popped slot
  assign push_index = pop ? top_index : head;

  // SRAM PORT ARBITRATION
  logic [5:0]  occupancy;
  logic        flop_spill_request;
  logic        refill_request;
  logic        do_flop_spill;
  logic        do_refill;
  logic        do_spill_read;
  logic        do_fill_write;
  logic [3:0]  landing_index;

  assign occupancy = {1'b0, count} + {5'd0, refill_pending};
  assign flop_spill_request = (count >= 5'(SPILL_HIGH)) || (flop_spill_mode && (count > 5'(SPILL_LOW)));
  assign refill_request = (occupancy <= 6'(REFILL_LOW)) || (refill_mode && (occupancy < 6'(REFILL_HIGH)));

  // Flop spills come first: they keep a push from ever being refused
  assign do_flop_spill = !flush && flop_spill_request && (sram_used != 9'd256);
  assign do_refill = !flush && !do_flop_spill && refill_request && (sram_count != 9'd0);
  assign do_spill_read = !flush && !do_flop_spill && !do_refill && (claim != 2'd0);
  assign do_fill_write = !flush && !do_flop_spill && !do_refill && !do_spill_read && (landing_valid != 16'd0);

  always_comb begin
    landing_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (landing_valid[i])
        landing_index = 4'(i);
    end
  end

  always_comb begin
    sram_ce = do_flop_spill || do_refill || do_spill_read || do_fill_write;
    sram_we = do_flop_spill || do_fill_write;
    if (do_flop_spill)
      sram_addr = sram_top;
    else if (do_refill)
      sram_addr = sram_top - 8'd1;
    else if (do_spill_read)
      sram_addr = sram_bottom;
    else
      sram_addr = fill_base + {4'd0, landing_index};
    if (do_flop_spill)
      sram_wdata = {16'd0, entry[tail_index]};
    else
      sram_wdata = {16'd0, landing[landing_index]};
  end

  // Entries are stored zero-extended; bits 63:48 are never read
  assign sram_rdata_unused = sram_rdata[63:48];

  mte_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // FLOP ENTRIES
  logic [15:0] entry_load;
  logic [15:0] entry_from_push;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_from_push[i] = push && (push_index == 4'(i));
      entry_load[i] = entry_from_push[i] || (refill_pending && !flush && (refill_index == 4'(i))) || !rst_n;
    end
  end

  generate
    for (genvar i = 0; i < 16; i++) begin : g_entry
      logic entry_clk;

      mte_clk_gate u_gate (
        .clk       (clk),
        .enable    (entry_load[i]),
        .test_mode (test_mode),
        .gclk      (entry_clk)
      );

      logic [47:0] value;

      always_ff @(posedge entry_clk) begin
        if (!rst_n)
          value <= '0;
        else if (entry_from_push[i])
          value <= push_ref;
        else
          value <= sram_rdata[47:0];
      end

      assign entry[i] = value;
    end
  endgenerate

  // Flop counters
  logic [5:0] count_next;
  logic [5:0] occupancy_next;

  assign count_next = {1'b0, count} + {5'd0, push} - {5'd0, pop} - {5'd0, do_flop_spill}
                    + {5'd0, refill_pending};
  assign occupancy_next = count_next + {5'd0, do_refill};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head <= '0;
      count <= '0;
      refill_pending <= 1'b0;
      flop_spill_mode <= 1'b0;
      refill_mode <= 1'b0;
    end else begin
      head <= head + {3'd0, push} - {3'd0, pop};
      count <= count_next[4:0];
      refill_pending <= do_refill;
      flop_spill_mode <= flop_spill_request;
      refill_mode <= refill_request;
    end
  end

  // Registered: free flop room for the push of this cycle and four more
  always_ff @(posedge clk) begin
    if (!rst_n)
      stk_push_ok <= 1'b0;
    else if (flush)
      stk_push_ok <= 1'b1;
    else
      stk_push_ok <= occupancy_next <= 6'(PUSH_OK_MAX);
  end

  // MEMORY SPILL CONTROL
  logic        pair_idle;
  logic        spill_wanted;
  logic        claim_try;
  logic        claim_now;
  logic        overflow_now;
  logic        spill_accept;
  logic        fill_start;
  logic        fill_done;

  assign pair_idle = (claim == 2'd0) && !spill_read_pending && !wr_valid_q;
  assign spill_wanted = (block_left != 4'd0) || (sram_used >= 9'(MEMORY_SPILL_MARK));

  // Three readable entries: a refill may take one in the same cycle
  assign claim_try = !flush && spill_wanted && pair_idle && !overflow_q && !memory_error
                     && (fill_state == FILL_IDLE) && (sram_count >= 9'd3);
  assign overflow_now = claim_try && (mem_pairs >= cfg_spill_size);
  assign claim_now = claim_try && !overflow_now;
  assign spill_accept = wr_valid_q && wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      block_left <= '0;
      claim <= '0;
      spill_read_pending <= 1'b0;
      spill_read_slot <= 1'b0;
      wr_valid_q <= 1'b0;
      pair_addr <= '0;
    end else begin
      if (claim_now)
        block_left <= (block_left != 4'd0) ? block_left - 4'd1 : 4'(SPILL_PAIRS - 1);
      else if (overflow_now || (pair_idle && (sram_count < 9'd3)))
        block_left <= '0;
      if (claim_now)
        claim <= 2'd2;
      else if (do_spill_read)
        claim <= claim - 2'd1;
      spill_read_pending <= do_spill_read;
      spill_read_slot <= (claim == 2'd1);
      if (claim_now)
        pair_addr <= mem_top;
      if (spill_read_pending && spill_read_slot)
        wr_valid_q <= 1'b1;
      else if (spill_accept)
        wr_valid_q <= 1'b0;
    end
  end

  // Spill pair register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_entry <= '0;
    end else if (spill_read_pending) begin
      pair_entry[spill_read_slot] <= sram_rdata[47:0];
    end
  end

  // Write responses
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      writes_out <= '0;
    else
      writes_out <= writes_out + {5'd0, spill_accept} - {5'd0, wb_valid};
  end

  // From the first write request of a spill to its last write response
  logic wr_valid_next;
  logic spill_busy_next;

  assign wr_valid_next = (spill_read_pending && spill_read_slot) || (wr_valid_q && !spill_accept);
  assign spill_busy_next = (block_left != 4'd0) || claim_now || (claim != 2'd0) || spill_read_pending
                           || wr_valid_next
                           || ((writes_out + {5'd0, spill_accept} - {5'd0, wb_valid}) != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      spilling_q <= 1'b0;
    else
      spilling_q <= wr_valid_next || (spilling_q && spill_busy_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      overflow_q <= 1'b0;
    else if (overflow_now)
      overflow_q <= 1'b1;
  end

  // After an error response the spill area holds unknown data, so no further
  // spill or fill is issued; the top stops the run on the error.
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      memory_error <= 1'b0;
    else if ((rs_valid && rs_err) || (wb_valid && wb_err))
      memory_error <= 1'b1;
  end

  assign wr_valid = wr_valid_q;
  assign wr_addr = {pair_addr, 4'd0};
  assign wr_data = {16'd0, pair_entry[1], 16'd0, pair_entry[0]};
  assign wr_id = SPILL_ID;

  // MEMORY FILL CONTROL
  // The fill reads back the newest entries in memory in beats that end with
  // the newest entry's beat, never across a 4 KB page. The spill area is only
  // 16-byte aligned, so the newest beat holds two or four wanted entries and
  // the wanted entries start at offset 0 or 2 of the first beat.
  logic [6:0]  top_beat;
  logic [1:0]  older_beats;
  logic [3:0]  avail_pairs;
  logic [3:0]  fill_pairs;
  logic [43:0] fill_first;
  logic [4:0]  fill_count;
  logic [4:0]  fill_offset;
  logic [4:0]  fill_span;
  logic [15:0] fill_mask;

  // Beat of the newest entry within its page, and the older beats below it
  assign top_beat = mem_top[7:1] - {6'd0, !mem_top[0]};
  assign older_beats = (top_beat >= 7'(FILL_BEATS - 1)) ? 2'(FILL_BEATS - 1) : top_beat[1:0];
  assign avail_pairs = (mem_top[0] ? 4'd1 : 4'd2) + {1'b0, older_beats, 1'b0};
  assign fill_pairs = (mem_pairs < {24'd0, avail_pairs}) ? mem_pairs[3:0] : avail_pairs;
  assign fill_first = mem_top - {40'd0, fill_pairs};
  assign fill_count = {fill_pairs, 1'b0};
  assign fill_offset = fill_first[0] ? 5'd2 : 5'd0;
  assign fill_span = fill_offset + fill_count;
  assign fill_mask = 16'(((17'd1 << fill_count) - 17'd1) << fill_offset);

  assign fill_start = !flush && !memory_error && (fill_state == FILL_IDLE) && (mem_pairs != 28'd0)
                      && (block_left == 4'd0) && pair_idle && (writes_out == 6'd0)
                      && (sram_used <= 9'(MEMORY_FILL_MARK));
  assign fill_done = (fill_state == FILL_DRAIN) && (landing_valid == 16'd0);

  logic fill_beat_taken;

  assign fill_beat_taken = !flush && (fill_state == FILL_WAIT) && rs_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_state <= FILL_IDLE;
      fill_beat_addr <= '0;
      fill_last_beat <= '0;
      fill_beat <= '0;
      fill_keep <= '0;
      fill_base <= '0;
      fill_entries <= '0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_start) begin
            fill_state <= FILL_REQUEST;
            fill_beat_addr <= fill_first[43:1];
            fill_last_beat <= 2'((fill_span - 5'd1) >> 2);
            fill_keep <= fill_mask;
            fill_base <= sram_bottom - {3'd0, fill_count} - {3'd0, fill_offset};
            fill_entries <= fill_count;
          end
        end
        FILL_REQUEST: begin
          if (rd_ready) begin
            fill_state <= FILL_WAIT;
            fill_beat <= '0;
          end
        end
        FILL_WAIT: begin
          if (rs_valid) begin
            fill_beat <= fill_beat + 2'd1;
            if (rs_last)
              fill_state <= FILL_DRAIN;
          end
        end
        FILL_DRAIN: begin
          if (fill_done)
            fill_state <= FILL_IDLE;
        end
        default: fill_state <= FILL_IDLE;
      endcase
    end
  end

  assign rd_valid = (fill_state == FILL_REQUEST);
  assign rd_addr = {fill_beat_addr, 5'd0};
  assign rd_len = {2'd0, fill_last_beat};
  assign rd_id = FILL_ID;

  // Landing buffer, one beat of four entries per slot
  logic [FILL_BEATS-1:0] landing_load;

  always_comb begin
    for (int k = 0; k < FILL_BEATS; k++) begin
      landing_load[k] = (fill_beat_taken && (fill_beat == 2'(k))) || !rst_n;
    end
  end

  generate
    for (genvar k = 0; k < FILL_BEATS; k++) begin : g_landing
      logic landing_clk;

      mte_clk_gate u_gate (
        .clk       (clk),
        .enable    (landing_load[k]),
        .test_mode (test_mode),
        .gclk      (landing_clk)
      );

      logic [3:0][47:0] beat;

      always_ff @(posedge landing_clk) begin
        for (int j = 0; j < 4; j++) begin
          if (!rst_n)
            beat[j] <= '0;
          else
            beat[j] <= rs_data[64 * j +: 48];
        end
      end

      for (genvar j = 0; j < 4; j++) begin : g_word
        assign landing[4 * k + j] = beat[j];
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      landing_valid <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (fill_beat_taken && (fill_beat == 2'(i / 4)) && fill_keep[i])
          landing_valid[i] <= 1'b1;
        else if (do_fill_write && (landing_index == 4'(i)))
          landing_valid[i] <= 1'b0;
      end
    end
  end

  // SRAM AND MEMORY COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sram_top <= '0;
      sram_bottom <= '0;
      sram_used <= '0;
      sram_count <= '0;
      mem_top <= cfg_spill_base;
      mem_pairs <= '0;
    end else begin
      sram_top <= sram_top + {7'd0, do_flop_spill} - {7'd0, do_refill};
      sram_bottom <= sram_bottom + {7'd0, do_spill_read} - (fill_start ? {3'd0, fill_count} : 8'd0);
      sram_used <= sram_used + {8'd0, do_flop_spill} - {8'd0, do_refill} - {8'd0, do_spill_read}
                   + (fill_start ? {4'd0, fill_count} : 9'd0);
      sram_count <= sram_count + {8'd0, do_flop_spill} - {8'd0, do_refill} - (claim_now ? 9'd2 : 9'd0)
                    + (fill_done ? {4'd0, fill_entries} : 9'd0);
      if (claim_now) begin
        mem_top <= mem_top + 44'd1;
        mem_pairs <= mem_pairs + 28'd1;
      end else if (fill_start) begin
        mem_top <= fill_first;
        mem_pairs <= mem_pairs - {24'd0, fill_pairs};
      end
    end
  end

  // STATUS
  assign stack_empty = (count == 5'd0) && !refill_pending && (sram_used == 9'd0) && (mem_pairs == 28'd0)
                       && (fill_state == FILL_IDLE) && pair_idle && (writes_out == 6'd0);
  assign stack_spilling = spilling_q;
  assign stack_overflow = overflow_q;

  // ASSERTIONS
  flops_never_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush)
    count_next <= 6'd16)
    else $error("push refused: flop stack full");

  refill_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush)
    refill_pending |-> (count < 5'd16));

  sram_counts_consistent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (sram_used <= 9'd256) && (sram_count <= sram_used));

  fill_after_spill_responses: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rd_valid |-> (writes_out == 6'd0) && !spilling_q);

  fill_read_in_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rd_valid |-> ({1'b0, fill_beat_addr[6:0]} + {6'd0, fill_last_beat} < 8'd128));

  spill_write_in_area: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wr_valid |-> ((pair_addr - cfg_spill_base) < {16'd0, cfg_spill_size}))
    else $error("spill write outside the spill area");

  spilling_covers_writes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush)
    (wr_valid || (writes_out != 6'd0)) |-> spilling_q);

  fill_response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush)
    rs_valid |-> (fill_state == FILL_WAIT) && (rs_id == FILL_ID))
    else $error("stack fill beat with no fill outstanding");

  spill_response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush)
    wb_valid |-> (writes_out != 6'd0) && (wb_id == SPILL_ID))
    else $error("spill write response with no write outstanding");

  fill_beats_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush)
    fill_beat_taken |-> (rs_last == (fill_beat == fill_last_beat)));

endmodule
