// Outstanding-object table: contexts, header-prefetch queue and field-burst issue.
module mte_oot #(
  parameter int NUM_CTX = 16            // 8 to 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        aborting,
  input  logic [4:0]  cfg_ctx_limit,

  // Mark stack
  input  logic        stk_pop_valid,
  input  logic [47:0] stk_pop_ref,
  output logic        stk_pop_ready,

  // Header reads, class 0
  output logic        header_rq_valid,
  output logic [47:0] header_rq_addr,
  output logic [3:0]  header_rq_len,
  output logic [7:0]  header_rq_id,
  input  logic        header_rq_ready,

  // Field reads, class 1
  output logic        field_rq_valid,
  output logic [47:0] field_rq_addr,
  output logic [3:0]  field_rq_len,
  output logic [7:0]  field_rq_id,
  input  logic        field_rq_ready,

  // Arriving beats of classes 0 and 1
  input  logic        rs_header_valid,
  input  logic        rs_field_valid,
  input  logic [7:0]  rs_id,
  output logic [4:0]  beat_ctx,
  output logic [1:0]  beat_header_word,    // word of the header in its beat
  output logic [3:0]  beat_field_mask,     // words of a field beat inside the range

  // Beat buffer room
  input  logic [4:0]  room,
  output logic        reserve_header,
  output logic [4:0]  reserve_beats,

  // Range formed by the header parser
  input  logic        range_valid,
  input  logic [4:0]  range_ctx,
  input  logic [14:0] range_beats,         // field beats below the header beat
  input  logic [1:0]  range_lowest_word,   // word of A-8n in its beat

  // Beat taken by the extractor
  input  logic        taken_valid,
  input  logic [4:0]  taken_ctx,

  // Idle
  input  logic        header_idle,
  input  logic        extract_idle,
  output logic        trav_idle
);

  localparam int MIN_BURST = 4;        // smallest burst cut short by room

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_HEADER,
    ENGINE_FIELD_READ,
    ENGINE_FIELD_ISSUE
  } engine_state_t;

  // Context flags
  logic [NUM_CTX-1:0] busy;
  logic [NUM_CTX-1:0] header_pending;
  logic [NUM_CTX-1:0] ranged;
  logic [NUM_CTX-1:0] field_pending;
  logic [NUM_CTX-1:0] first_burst;
  logic [NUM_CTX-1:0] lowest_pending;
  logic [NUM_CTX-1:0] done;
  logic [4:0]         beat_count [NUM_CTX];   // beats reserved and not yet extracted
  logic [4:0]         used_count;

  // Context entries behind clock gates
  logic [44:0]        ctx_addr [NUM_CTX];          // A[47:3]
  logic [14:0]        ctx_remaining [NUM_CTX];     // field beats not yet requested
  logic [1:0]         ctx_lowest_word [NUM_CTX];
  logic [NUM_CTX-1:0] addr_clk;
  logic [NUM_CTX-1:0] range_clk;
  logic [44:0]        addr_in;
  logic [16:0]        range_in;

  // Request engine
  engine_state_t      engine_state;
  logic [NUM_CTX-1:0] engine_sel;
  logic [4:0]         engine_ctx;
  logic               prefer_field;
  logic               field_hungry;        // a burst waits for room; pops hold
  logic [42:0]        field_addr;          // A[47:5]
  logic [14:0]        field_remaining;
  logic [4:0]         field_beats;
  logic               field_first;
  logic [1:0]         field_lowest_word;
  logic [4:0]         inflight;            // beats requested and not yet arrived

  logic               stop;
  logic [NUM_CTX-1:0] free_slots;
  logic [NUM_CTX-1:0] alloc_onehot;
  logic               pop_ok;
  logic               pop;
  logic [NUM_CTX-1:0] field_request;
  logic [NUM_CTX-1:0] header_grant;
  logic [NUM_CTX-1:0] field_grant;
  logic               header_go;
  logic               field_go;
  logic               pick_header;
  logic               pick_field;
  logic [44:0]        selected_addr;
  logic [14:0]        selected_remaining;
  logic [1:0]         selected_lowest_word;
  logic               selected_first;
  logic [6:0]         start_beat;
  logic [4:0]         page_beats;
  logic [4:0]         remaining_beats;
  logic [4:0]         grant_beats;
  logic [4:0]         need_beats;
  logic [4:0]         field_size;
  logic               field_reserve;
  logic               field_issue;
  logic [14:0]        field_left;
  logic               header_load;
  logic [4:0]         inflight_add;
  logic               lowest_hit;

  assign stop = start | aborting;

  function automatic logic [4:0] onehot_index(input logic [NUM_CTX-1:0] onehot);
    onehot_index = '0;
    for (int c = 0; c < NUM_CTX; c++) begin
      if (onehot[c])
        onehot_index = onehot_index | 5'(c);
    end
  endfunction

  // POP INTO A FREE CONTEXT

  assign free_slots    = ~busy;
  assign alloc_onehot  = free_slots & (~free_slots + NUM_CTX'(1));

  // A pop reserves one beat; the field read of the same cycle cannot reserve
  // too, which keeps the two reservations apart.
  assign pop_ok        = !stop
                         && !field_hungry
                         && (used_count < cfg_ctx_limit)
                         && (free_slots != '0)
                         && (room != '0)
                         && (engine_state != ENGINE_FIELD_READ);
  assign stk_pop_ready  = pop_ok;
  assign pop            = stk_pop_valid && pop_ok;
  assign reserve_header = pop;

  // COMPLETION

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++)
      done[c] = busy[c] && ranged[c] && !field_pending[c] && (beat_count[c] == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop)
      used_count <= '0;
    else
      used_count <= used_count + 5'(pop) - 5'(done != '0);
  end

  // REQUEST ENGINE

  // The header-prefetch queue is the set of contexts with header_pending,
  // served round robin; field bursts alternate with it when both wait.
  assign field_request = busy & ranged & field_pending;
  assign header_go     = (header_pending != '0) && !header_rq_valid;
  assign field_go      = (field_request != '0) && !field_rq_valid && (room != '0);
  // Stop clears every register the picks load, so it gates none of them
  assign pick_header   = (engine_state == ENGINE_IDLE) && header_go
                         && (!field_go || !prefer_field);
  assign pick_field    = (engine_state == ENGINE_IDLE) && field_go && !pick_header;

  mte_trav_arbiter #(
    .WIDTH (NUM_CTX)
  ) u_header_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (header_pending),
    .advance (pick_header),
    .grant   (header_grant)
  );

  mte_trav_arbiter #(
    .WIDTH (NUM_CTX)
  ) u_field_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (field_request),
    .advance (field_reserve),
    .grant   (field_grant)
  );

  // Context read port
  always_comb begin
    selected_addr        = '0;
    selected_remaining   = '0;
    selected_lowest_word = '0;
    selected_first       = 1'b0;
    for (int c = 0; c < NUM_CTX; c++) begin
      if (engine_sel[c]) begin
        selected_addr        = selected_addr | ctx_addr[c];
        selected_remaining   = selected_remaining | ctx_remaining[c];
        selected_lowest_word = selected_lowest_word | ctx_lowest_word[c];
        selected_first       = selected_first | first_burst[c];
      end
    end
  end

  // Burst size: remaining beats, beats left in the 4 KB page, at most 16, room
  assign start_beat      = selected_addr[8:2] - selected_remaining[6:0];
  assign page_beats      = (start_beat > 7'd112) ? 5'(8'd128 - {1'b0, start_beat}) : 5'd16;
  assign remaining_beats = (selected_remaining > 15'd16) ? 5'd16 : selected_remaining[4:0];
  assign grant_beats     = (remaining_beats < page_beats) ? remaining_beats : page_beats;
  assign need_beats      = (grant_beats < 5'(MIN_BURST)) ? grant_beats : 5'(MIN_BURST);
  assign field_size      = (grant_beats < room) ? grant_beats : room;

  // A burst short of room waits for at least MIN_BURST beats. Pops hold
  // meanwhile and the field arbiter stays on the context, so the room only
  // grows until the burst goes.
  assign field_reserve = (engine_state == ENGINE_FIELD_READ) && !stop && (room >= need_beats);
  assign reserve_beats = field_reserve ? field_size : 5'd0;

  // The range write of the header parser and the remaining-count write of
  // the engine share the entries' input, so the engine waits for a free cycle.
  assign field_issue = (engine_state == ENGINE_FIELD_ISSUE) && !stop && !range_valid;
  assign field_left  = field_remaining - 15'(field_beats);
  assign header_load = (engine_state == ENGINE_HEADER) && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state      <= ENGINE_IDLE;
      engine_sel        <= '0;
      engine_ctx        <= '0;
      prefer_field      <= 1'b0;
      field_hungry      <= 1'b0;
      field_addr        <= '0;
      field_remaining   <= '0;
      field_beats       <= '0;
      field_first       <= 1'b0;
      field_lowest_word <= '0;
    end else if (stop) begin
      engine_state <= ENGINE_IDLE;
      field_hungry <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (pick_header) begin
            engine_state <= ENGINE_HEADER;
            engine_sel   <= header_grant;
            engine_ctx   <= onehot_index(header_grant);
            prefer_field <= 1'b1;
          end else if (pick_field) begin
            engine_state <= ENGINE_FIELD_READ;
            engine_sel   <= field_grant;
            engine_ctx   <= onehot_index(field_grant);
            prefer_field <= 1'b0;
          end
        end
        ENGINE_HEADER: begin
          engine_state <= ENGINE_IDLE;
        end
        ENGINE_FIELD_READ: begin
          field_hungry <= !field_reserve;
          if (field_reserve) begin
            engine_state      <= ENGINE_FIELD_ISSUE;
            field_addr        <= selected_addr[44:2];
            field_remaining   <= selected_remaining;
            field_beats       <= field_size;
            field_first       <= selected_first;
            field_lowest_word <= selected_lowest_word;
          end else begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          if (field_issue)
            engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // REQUEST REGISTERS

  assign header_rq_len = 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_rq_valid <= 1'b0;
      header_rq_addr  <= '0;
      header_rq_id    <= '0;
    end else if (stop) begin
      header_rq_valid <= 1'b0;
    end else if (header_load) begin
      header_rq_valid <= 1'b1;
      header_rq_addr  <= {selected_addr[44:2], 5'd0};
      header_rq_id    <= {3'd0, engine_ctx};
    end else if (header_rq_ready) begin
      header_rq_valid <= 1'b0;
    end
  end

  // Field read id: {first burst, word of A-8n, context}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_rq_valid <= 1'b0;
      field_rq_addr  <= '0;
      field_rq_len   <= '0;
      field_rq_id    <= '0;
    end else if (stop) begin
      field_rq_valid <= 1'b0;
    end else if (field_issue) begin
      field_rq_valid <= 1'b1;
      field_rq_addr  <= {field_addr - 43'(field_remaining), 5'd0};
      field_rq_len   <= 4'(field_beats - 5'd1);
      field_rq_id    <= {field_first, field_first ? field_lowest_word : 2'd0, engine_ctx};
    end else if (field_rq_ready) begin
      field_rq_valid <= 1'b0;
    end
  end

  // Beats in flight. The mif takes nothing while aborting and may drop what
  // it holds, so the count is exact only outside aborting; start clears it,
  // as no read is outstanding then.
  assign inflight_add = 5'(header_rq_valid && header_rq_ready)
                        + ((field_rq_valid && field_rq_ready) ? 5'(field_rq_len) + 5'd1 : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || stop)
      inflight <= '0;
    else
      inflight <= inflight + inflight_add - 5'(rs_header_valid || rs_field_valid);
  end

  // CONTEXT FLAGS AND COUNTS

  assign lowest_hit = rs_field_valid && rs_id[7];

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_ctx
    logic               alloc_here;
    logic               range_here;
    logic               issue_here;
    logic [4:0] count_add;

    assign alloc_here = pop && alloc_onehot[c];
    assign range_here = range_valid && !stop && (range_ctx == 5'(c));
    assign issue_here = field_issue && (engine_ctx == 5'(c));
    assign count_add  = 5'(alloc_here)
                        + ((field_reserve && engine_sel[c]) ? field_size : 5'd0);

    always_ff @(posedge clk) begin
      if (!rst_n || stop) begin
        busy[c]           <= 1'b0;
        header_pending[c] <= 1'b0;
        ranged[c]         <= 1'b0;
        field_pending[c]  <= 1'b0;
        first_burst[c]    <= 1'b0;
        lowest_pending[c] <= 1'b0;
        beat_count[c]     <= '0;
      end else begin
        if (alloc_here) begin
          busy[c]           <= 1'b1;
          header_pending[c] <= 1'b1;
          ranged[c]         <= 1'b0;
        end else if (done[c]) begin
          busy[c]   <= 1'b0;
          ranged[c] <= 1'b0;
        end

        if (pick_header && header_grant[c])
          header_pending[c] <= 1'b0;

        if (range_here) begin
          ranged[c]         <= 1'b1;
          field_pending[c]  <= (range_beats != '0);
          first_burst[c]    <= (range_beats != '0);
          lowest_pending[c] <= (range_beats != '0);
        end else if (issue_here) begin
          field_pending[c] <= (field_left != '0);
          first_burst[c]   <= 1'b0;
        end

        if (lowest_hit && (rs_id[4:0] == 5'(c)))
          lowest_pending[c] <= 1'b0;

        beat_count[c] <= beat_count[c] + count_add
                         - 5'(taken_valid && (taken_ctx == 5'(c)));
      end
    end

    // Header address, loaded at the pop
    mte_clk_gate u_addr_gate (
      .clk       (clk),
      .enable    (alloc_here || !rst_n),
      .test_mode (test_mode),
      .gclk      (addr_clk[c])
    );

    logic [44:0] addr_q;

    always_ff @(posedge addr_clk[c]) begin
      addr_q <= addr_in;
    end

    assign ctx_addr[c] = addr_q;

    // Remaining field beats, loaded with the range and after each burst
    mte_clk_gate u_range_gate (
      .clk       (clk),
      .enable    (range_here || issue_here || !rst_n),
      .test_mode (test_mode),
      .gclk      (range_clk[c])
    );

    logic [16:0] range_q;

    always_ff @(posedge range_clk[c]) begin
      range_q <= range_in;
    end

    assign {ctx_lowest_word[c], ctx_remaining[c]} = range_q;

    // An extracted beat was counted for its context
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || stop)
      (taken_valid && (taken_ctx == 5'(c))) |-> (beat_count[c] != '0));
  end

  // Shared entry inputs; reset loads zero through them with the gates open
  assign addr_in  = rst_n ? stk_pop_ref[47:3] : '0;
  assign range_in = !rst_n ? '0
                  : range_valid ? {range_lowest_word, range_beats}
                  : {field_lowest_word, field_left};

  // ARRIVING BEAT LOOKUP

  assign beat_ctx = rs_id[4:0];

  always_comb begin
    beat_header_word = '0;
    beat_field_mask  = 4'b1111;
    for (int c = 0; c < NUM_CTX; c++) begin
      if (rs_id[4:0] == 5'(c)) begin
        beat_header_word = ctx_addr[c][1:0];
        if (rs_id[7] && lowest_pending[c])
          beat_field_mask = 4'b1111 << rs_id[6:5];
      end
    end
  end

  // IDLE

  // The in-flight count is cleared while aborting: reads that the mif may
  // have dropped are then covered by mif_idle alone.
  assign trav_idle = (busy == '0)
                     && (inflight == '0)
                     && !header_rq_valid
                     && !field_rq_valid
                     && (engine_state == ENGINE_IDLE)
                     && header_idle
                     && extract_idle;

  // ASSERTIONS

  // Every arriving beat was requested
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || stop)
    (rs_header_valid || rs_field_valid) |-> (inflight != '0));

  // The response bus is one-hot
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(rs_header_valid && rs_field_valid));

  // Contexts complete one at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(done));

  // Popped references are object headers, 8-byte aligned
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> (stk_pop_ref[2:0] == 3'd0));

  // The context limit holds
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || stop)
    used_count <= cfg_ctx_limit);

endmodule
