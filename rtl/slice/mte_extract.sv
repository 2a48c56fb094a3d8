// Field extractor: beat buffer, header words for the parser and markable references out on xo.
module mte_extract (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic         aborting,
  input  logic [34:0]  cfg_heap_base,    // HEAP_BASE[47:13]
  input  logic [34:0]  cfg_heap_limit,   // HEAP_LIMIT[47:13]

  // Arriving beats of classes 0 and 1
  input  logic         rs_header_valid,
  input  logic         rs_field_valid,
  input  logic [191:0] rs_refs,          // bits 47:0 of the beat's four words
  input  logic [4:0]   beat_ctx,
  input  logic [1:0]   beat_header_word,
  input  logic [3:0]   beat_field_mask,

  // Room: beats neither reserved nor held
  input  logic         reserve_header,
  input  logic [4:0]   reserve_beats,
  output logic [4:0]   room,

  // Beat taken for extraction
  output logic         taken_valid,
  output logic [4:0]   taken_ctx,

  // Header word to the parser
  output logic         parse_valid,
  output logic [3:0]   parse_slot,
  output logic [4:0]   parse_ctx,
  output logic [1:0]   parse_header_word,
  output logic [31:0]  parse_type,

  // Outcome of each parse
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic         result_wait,
  input  logic [3:0]   result_slot,
  input  logic [3:0]   result_mask,
  input  logic         rearm,

  // References to the crossbar, four credits after reset
  output logic         xo_valid,
  output logic [47:0]  xo_ref,
  input  logic         xo_credit,

  output logic [2:0]   trav_dropped,
  output logic         extract_idle
);

  // Each object holds about 1.6 beats for about 220 cycles of a 200-cycle
  // latency, so one object per 32 cycles keeps 11 beats in use (Little's law).
  // Sixteen let the 16 contexts each wait on a beat: 12 beats measured 31.5
  // cycles per object, 14 gave 27.0 and 16 gave 23.7.
  localparam int NUM_BEATS = 16;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_HEADER,       // header beat waiting for its parse
    SLOT_PARSE,        // header word in the parser
    SLOT_WAIT,         // type miss: waits for the fill
    SLOT_READY         // mask known, waits for extraction
  } slot_state_t;

  logic                 stop;
  logic                 arrive;

  // Slot state and mask, in plain flops
  slot_state_t          slot_state [NUM_BEATS];
  logic [3:0]           slot_mask [NUM_BEATS];
  slot_state_t          slot_next [NUM_BEATS];
  slot_state_t          slot_kept [NUM_BEATS];
  logic [3:0]           slot_mask_next [NUM_BEATS];

  // Slot contents behind clock gates
  logic [191:0]         slot_refs [NUM_BEATS];
  logic [3:0]           slot_markable [NUM_BEATS];
  logic [4:0]           slot_ctx [NUM_BEATS];
  logic [1:0]           slot_word [NUM_BEATS];
  logic [NUM_BEATS-1:0] slot_clk;
  logic [NUM_BEATS-1:0] slot_load;
  logic [3:0]           rs_markable;
  logic [202:0]         slot_in;

  logic [NUM_BEATS-1:0] alloc;
  logic [NUM_BEATS-1:0] free_kept;
  logic [NUM_BEATS-1:0] free_after_load;
  logic [NUM_BEATS-1:0] occupied;
  logic [NUM_BEATS-1:0] header_request;
  logic [NUM_BEATS-1:0] ready_request;
  logic [NUM_BEATS-1:0] header_grant;
  logic [NUM_BEATS-1:0] ready_grant;
  logic                 pick_header;
  logic                 pick_ready;
  logic                 extract_ok;

  // X1: buffer read
  logic                 x1_valid;
  logic                 x1_header;
  logic [NUM_BEATS-1:0] x1_sel;
  logic [3:0]           x1_slot;
  logic [191:0]         x1_refs;
  logic [3:0]           x1_markable;
  logic [4:0]           x1_ctx;
  logic [1:0]           x1_word;
  logic [3:0]           x1_mask;
  logic                 x1_extract;

  // D: words of the range waiting for the output
  logic [191:0]         d_refs;
  logic [3:0]           d_mask;
  logic [3:0]           d_markable;
  logic [3:0]           d_send;
  logic [3:0]           d_drop;
  logic [3:0]           d_first;
  logic [3:0]           d_left;
  logic [47:0]          d_word;
  logic                 send;

  logic [2:0]           credits;
  logic                 credit_returned;

  assign stop   = start | aborting;
  assign arrive = (rs_header_valid || rs_field_valid) && !stop;

  function automatic logic [3:0] onehot_index(input logic [NUM_BEATS-1:0] onehot);
    onehot_index = '0;
    for (int i = 0; i < NUM_BEATS; i++) begin
      if (onehot[i])
        onehot_index = onehot_index | 4'(i);
    end
  endfunction

  // markable: ref != 0, 8-byte aligned, HEAP_BASE <= ref < HEAP_LIMIT
  function automatic logic is_markable(input logic [47:0] ref_word,
                                       input logic [34:0] heap_base,
                                       input logic [34:0] heap_limit);
    is_markable = (ref_word != '0)
                  && (ref_word[2:0] == 3'd0)
                  && (ref_word[47:13] >= heap_base)
                  && (ref_word[47:13] < heap_limit);
  endfunction

  // ROOM

  // A slot goes back to the room when it is read for extraction; beats
  // discarded while aborting leave the count stale until start resets it.
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      room <= 5'(NUM_BEATS);
    else
      room <= room - 5'(reserve_header) - reserve_beats + 5'(x1_extract);
  end

  // BEAT WRITE

  for (genvar i = 0; i < NUM_BEATS; i++) begin : g_slot
    assign slot_load[i] = arrive && alloc[i];

    mte_clk_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[i] || !rst_n),
      .test_mode (test_mode),
      .gclk      (slot_clk[i])
    );

    logic [202:0] slot_q;

    always_ff @(posedge slot_clk[i]) begin
      slot_q <= slot_in;
    end

    assign {slot_markable[i], slot_word[i], slot_ctx[i], slot_refs[i]} = slot_q;
  end

  // Markable test on the arriving beat, whose data come from a mif flop
  always_comb begin
    for (int j = 0; j < 4; j++)
      rs_markable[j] = is_markable(rs_refs[48 * j +: 48], cfg_heap_base, cfg_heap_limit);
  end

  // Shared slot input; reset loads zero through it with the gates open
  assign slot_in = rst_n ? {rs_markable, beat_header_word, beat_ctx, rs_refs} : '0;

  // SLOT STATE

  // A load finds its slot free, and every other event a slot in use, so the
  // load is applied last and the arriving valid stays off the slot search.
  always_comb begin
    for (int i = 0; i < NUM_BEATS; i++) begin
      slot_kept[i]      = slot_state[i];
      slot_mask_next[i] = slot_mask[i];
      if (stop) begin
        slot_kept[i] = SLOT_FREE;
      end else begin
        if (pick_header && header_grant[i])
          slot_kept[i] = SLOT_PARSE;
        // The data stay readable for X1: a beat written into the freed slot
        // lands at the end of that cycle.
        if (pick_ready && ready_grant[i])
          slot_kept[i] = SLOT_FREE;
        if (result_valid && (result_slot == 4'(i))) begin
          if (result_hit) begin
            slot_kept[i]      = SLOT_READY;
            slot_mask_next[i] = result_mask;
          end else if (result_wait && !rearm) begin
            slot_kept[i] = SLOT_WAIT;
          end else begin
            slot_kept[i] = SLOT_HEADER;
          end
        end
        if (rearm && (slot_state[i] == SLOT_WAIT))
          slot_kept[i] = SLOT_HEADER;
        if (slot_load[i])
          slot_mask_next[i] = rs_field_valid ? beat_field_mask : 4'd0;
      end
      slot_next[i] = slot_load[i] ? (rs_field_valid ? SLOT_READY : SLOT_HEADER) : slot_kept[i];
      free_kept[i] = (slot_kept[i] == SLOT_FREE);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_BEATS; i++) begin
      if (!rst_n) begin
        slot_state[i] <= SLOT_FREE;
        slot_mask[i]  <= '0;
      end else begin
        slot_state[i] <= slot_next[i];
        slot_mask[i]  <= slot_mask_next[i];
      end
    end
  end

  // Next beat goes to the lowest free slot
  assign free_after_load = free_kept & ~alloc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc <= NUM_BEATS'(1);
    else if (arrive)
      alloc <= free_after_load & (~free_after_load + NUM_BEATS'(1));
    else
      alloc <= free_kept & (~free_kept + NUM_BEATS'(1));
  end

  // X0: PICK A SLOT FOR THE READ PORT

  always_comb begin
    for (int i = 0; i < NUM_BEATS; i++) begin
      occupied[i]       = (slot_state[i] != SLOT_FREE);
      header_request[i] = (slot_state[i] == SLOT_HEADER);
      ready_request[i]  = (slot_state[i] == SLOT_READY);
    end
  end

  mte_trav_arbiter #(
    .WIDTH (NUM_BEATS)
  ) u_header_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (header_request),
    .advance (pick_header),
    .grant   (header_grant)
  );

  mte_trav_arbiter #(
    .WIDTH (NUM_BEATS)
  ) u_ready_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ready_request),
    .advance (pick_ready),
    .grant   (ready_grant)
  );

  // A beat is read for extraction only when D is sure to be empty when it
  // arrives: nothing is loading D now, and D holds at most one word, which
  // leaves this cycle whether it is sent or dropped.
  assign extract_ok  = !(x1_valid && !x1_header)
                       && ((d_mask == '0) || (((d_mask & (d_mask - 4'd1)) == '0) && (credits != '0)));
  // Stop clears every register the picks load, so it gates none of them
  assign pick_header = (header_request != '0);
  assign pick_ready  = !pick_header && (ready_request != '0) && extract_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      x1_valid  <= 1'b0;
      x1_header <= 1'b0;
      x1_sel    <= '0;
      x1_slot   <= '0;
    end else begin
      x1_valid  <= pick_header || pick_ready;
      x1_header <= pick_header;
      x1_sel    <= pick_header ? header_grant : ready_grant;
      x1_slot   <= onehot_index(pick_header ? header_grant : ready_grant);
    end
  end

  // X1: READ THE SLOT

  always_comb begin
    x1_refs     = '0;
    x1_markable = '0;
    x1_ctx      = '0;
    x1_word     = '0;
    x1_mask     = '0;
    for (int i = 0; i < NUM_BEATS; i++) begin
      if (x1_sel[i]) begin
        x1_refs     = x1_refs | slot_refs[i];
        x1_markable = x1_markable | slot_markable[i];
        x1_ctx      = x1_ctx | slot_ctx[i];
        x1_word     = x1_word | slot_word[i];
        x1_mask     = x1_mask | slot_mask[i];
      end
    end
  end

  // Header word to the parser
  assign parse_valid       = x1_valid && x1_header && !stop;
  assign parse_slot        = x1_slot;
  assign parse_ctx         = x1_ctx;
  assign parse_header_word = x1_word;
  assign parse_type        = x1_refs[48 * x1_word +: 32];

  // Beat taken: its room and its context's count are released
  assign x1_extract  = x1_valid && !x1_header && !stop;
  assign taken_valid = x1_extract;
  assign taken_ctx   = x1_ctx;

  // D: DROP COUNT, ONE REFERENCE PER CYCLE

  // Unmarkable words leave D in their first cycle there, counted once
  assign d_send  = d_mask & d_markable;
  assign d_drop  = stop ? 4'd0 : (d_mask & ~d_markable);
  assign send    = (d_send != '0) && (credits != '0) && !stop;
  assign d_first = d_send & (~d_send + 4'd1);
  assign d_left  = send ? (d_send & ~d_first) : d_send;

  always_ff @(posedge clk) begin
    if (!rst_n)
      trav_dropped <= '0;
    else
      trav_dropped <= 3'(d_drop[0]) + 3'(d_drop[1]) + 3'(d_drop[2]) + 3'(d_drop[3]);
  end

  always_comb begin
    d_word = '0;
    for (int j = 0; j < 4; j++) begin
      if (d_first[j])
        d_word = d_word | d_refs[48 * j +: 48];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_refs     <= '0;
      d_markable <= '0;
      d_mask     <= '0;
    end else if (stop) begin
      d_mask <= '0;
    end else if (x1_extract) begin
      d_refs     <= x1_refs;
      d_markable <= x1_markable;
      d_mask     <= x1_mask;
    end else begin
      d_mask <= d_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_valid <= 1'b0;
      xo_ref   <= '0;
    end else begin
      xo_valid <= send;
      if (send)
        xo_ref <= d_word;
    end
  end

  // CREDITS: never reset by start, the top's queue keeps its entries across runs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits         <= 3'd4;
    end else begin
      credit_returned <= xo_credit;
      credits         <= credits - 3'(send) + 3'(credit_returned);
    end
  end

  assign extract_idle = (occupied == '0) && !x1_valid && (d_mask == '0) && !xo_valid;

  // ASSERTIONS

  // No beat arrives without reserved room: a free slot is always ready for it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    arrive |-> ((alloc & ~occupied) != '0));

  // Room never exceeds the buffer and never goes below zero
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || stop)
    (room <= 5'(NUM_BEATS)) && ({1'b0, room} >= {1'b0, reserve_beats} + {5'd0, reserve_header}));

  // Credits never go negative and never exceed four
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (credits <= 3'd4) && (!send || (credits != '0)));

  // D is empty when a beat is loaded
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || stop)
    x1_extract |-> (d_left == '0));

endmodule
