// Header parser: type-layout cache, type-entry fetch on a miss and the object's reference range.
module mte_hdr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        aborting,
  input  logic [44:0] cfg_type_base,       // TYPE_BASE[47:3]

  // Header word read from the beat buffer
  input  logic        parse_valid,
  input  logic [3:0]  parse_slot,
  input  logic [4:0]  parse_ctx,
  input  logic [1:0]  parse_header_word,   // A[4:3]
  input  logic [31:0] parse_type,

  // Type reads, class 2
  output logic        type_rq_valid,
  output logic [47:0] type_rq_addr,
  output logic [3:0]  type_rq_len,
  output logic [7:0]  type_rq_id,
  input  logic        type_rq_ready,

  // Type beat: bits 15:0 of its four words
  input  logic        rs_type_valid,
  input  logic [63:0] rs_counts,

  // Outcome of each parse, to the beat buffer
  output logic        result_valid,
  output logic        result_hit,          // result_mask is valid
  output logic        result_wait,         // wait for the next fill, else parse again now
  output logic [3:0]  result_slot,
  output logic [3:0]  result_mask,         // words of the header beat inside the range
  output logic        rearm,               // a fill has completed

  // Range of a hit, to the contexts
  output logic        range_valid,
  output logic [4:0]  range_ctx,
  output logic [14:0] range_beats,         // field beats below the header beat
  output logic [1:0]  range_lowest_word,   // word of A-8n in its beat

  output logic        header_idle
);

  typedef enum logic [2:0] {
    MISS_IDLE,
    MISS_ADDR,
    MISS_REQUEST,
    MISS_WAIT,
    MISS_FILL
  } miss_state_t;

  logic stop;

  // Lookup pipeline
  logic        p0_valid;
  logic [31:0] p0_type;
  logic [3:0]  p0_slot;
  logic [4:0]  p0_ctx;
  logic [1:0]  p0_word;

  logic        p1_valid;
  logic [31:0] p1_type;
  logic [3:0]  p1_slot;
  logic [4:0]  p1_ctx;
  logic [1:0]  p1_word;
  logic        p1_type_valid;
  logic        p1_collide;
  logic        p1_match;
  logic        p1_hit;
  logic        p1_retry;

  logic        p2_valid;
  logic        p2_hit;
  logic        p2_retry;
  logic [15:0] p2_count;
  logic [31:0] p2_type;
  logic [3:0]  p2_slot;
  logic [4:0]  p2_ctx;
  logic [1:0]  p2_word;
  logic        p2_miss;
  logic        p2_beyond;
  logic [3:0]  p2_mask;
  logic [16:0] p2_words_below;
  logic [14:0] p2_beats;

  // Type-layout cache
  logic [127:0] type_valid;
  logic         cache_ce;
  logic         cache_we;
  logic [6:0]   cache_addr;
  logic [63:0]  cache_wdata;
  logic [63:0]  cache_rdata;

  // Miss handling
  miss_state_t      miss_state;
  logic [31:0]      miss_type;
  logic [1:0]       miss_word;
  logic [3:0][15:0] miss_counts;     // reference counts of the type beat's four entries
  logic [44:0]      entry_addr;
  logic             miss_start;
  logic             fill;
  logic [1:0]       fill_word;       // entry of the type beat written in this fill cycle
  logic [7:0]       fill_position;
  logic [6:0]       fill_index;
  logic             fill_write;
  logic             fill_last;

  assign stop = start | aborting;

  // P0: HEADER WORD

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      p0_valid <= 1'b0;
      p0_type  <= '0;
      p0_slot  <= '0;
      p0_ctx   <= '0;
      p0_word  <= '0;
    end else begin
      p0_valid <= parse_valid;
      p0_type  <= parse_type;
      p0_slot  <= parse_slot;
      p0_ctx   <= parse_ctx;
      p0_word  <= parse_header_word;
    end
  end

  // Cache word: {23'b0, type[31:7], reference count}; the primitive count is
  // not stored, marking does not use it.
  assign cache_we    = fill_write;
  assign cache_ce    = fill || p0_valid;
  assign cache_addr  = fill ? fill_index : p0_type[6:0];
  assign cache_wdata = {23'd0, miss_type[31:7], miss_counts[fill_word]};

  // A fill writes every entry of the type beat, one a cycle, whose type
  // differs from the missing one in bits 6:0 only; the others are skipped.
  assign fill          = (miss_state == MISS_FILL) && !aborting;
  assign fill_position = {1'b0, miss_type[6:0]} - {6'd0, miss_word} + {6'd0, fill_word};
  assign fill_index    = fill_position[6:0];
  assign fill_write    = fill && !fill_position[7];
  assign fill_last     = fill && (fill_word == 2'd3);

  mte_sram_128x64 u_type_cache (
    .clk   (clk),
    .ce    (cache_ce),
    .we    (cache_we),
    .addr  (cache_addr),
    .wdata (cache_wdata),
    .rdata (cache_rdata)
  );

  // P1: TAG COMPARE

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      p1_valid      <= 1'b0;
      p1_type       <= '0;
      p1_slot       <= '0;
      p1_ctx        <= '0;
      p1_word       <= '0;
      p1_type_valid <= 1'b0;
      p1_collide    <= 1'b0;
    end else begin
      p1_valid      <= p0_valid;
      p1_type       <= p0_type;
      p1_slot       <= p0_slot;
      p1_ctx        <= p0_ctx;
      p1_word       <= p0_word;
      p1_type_valid <= type_valid[p0_type[6:0]];
      p1_collide    <= fill;
    end
  end

  // A lookup whose read lost the port to a fill, or was read just before a
  // fill and missed, is parsed again instead of starting a second fetch.
  assign p1_match = p1_type_valid && (cache_rdata[40:16] == p1_type[31:7]);
  assign p1_hit   = p1_match && !p1_collide;
  assign p1_retry = p1_collide || (fill && !p1_match);

  // P2: RANGE

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      p2_valid <= 1'b0;
      p2_hit   <= 1'b0;
      p2_retry <= 1'b0;
      p2_count <= '0;
      p2_type  <= '0;
      p2_slot  <= '0;
      p2_ctx   <= '0;
      p2_word  <= '0;
    end else begin
      p2_valid <= p1_valid;
      p2_hit   <= p1_hit;
      p2_retry <= p1_retry;
      p2_count <= cache_rdata[15:0];
      p2_type  <= p1_type;
      p2_slot  <= p1_slot;
      p2_ctx   <= p1_ctx;
      p2_word  <= p1_word;
    end
  end

  // Words j < A[4:3] of the header beat with A[4:3] - j <= n
  always_comb begin
    for (int j = 0; j < 4; j++)
      p2_mask[j] = (2'(j) < p2_word) && ({14'd0, p2_word - 2'(j)} <= p2_count);
  end

  // Beats below the header beat: ceil((n - A[4:3]) / 4) when n > A[4:3]
  assign p2_beyond      = (p2_count > {14'd0, p2_word});
  assign p2_words_below = {1'b0, p2_count} + {15'd0, 2'd3 - p2_word};
  assign p2_beats       = p2_beyond ? 15'(p2_words_below >> 2) : 15'd0;

  assign p2_miss    = p2_valid && !p2_hit && !p2_retry;
  assign miss_start = p2_miss && (miss_state == MISS_IDLE) && !stop;

  // RESULTS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid      <= 1'b0;
      result_hit        <= 1'b0;
      result_wait       <= 1'b0;
      result_slot       <= '0;
      result_mask       <= '0;
      range_valid       <= 1'b0;
      range_ctx         <= '0;
      range_beats       <= '0;
      range_lowest_word <= '0;
      rearm             <= 1'b0;
    end else begin
      result_valid      <= p2_valid && !stop;
      result_hit        <= p2_hit;
      result_wait       <= !p2_hit && !p2_retry;
      result_slot       <= p2_slot;
      result_mask       <= p2_mask;
      range_valid       <= p2_valid && p2_hit && !stop;
      range_ctx         <= p2_ctx;
      range_beats       <= p2_beats;
      range_lowest_word <= p2_word - p2_count[1:0];
      rearm             <= fill_last;
    end
  end

  // MISS: FETCH THE TYPE ENTRY, FILL, REARM THE WAITING HEADERS

  assign entry_addr   = cfg_type_base + {13'd0, miss_type};
  assign type_rq_len  = 4'd0;
  assign type_rq_id   = 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      miss_state    <= MISS_IDLE;
      miss_type     <= '0;
      miss_word     <= '0;
      miss_counts   <= '0;
      fill_word     <= '0;
      type_rq_valid <= 1'b0;
      type_rq_addr  <= '0;
    end else begin
      case (miss_state)
        MISS_IDLE: begin
          if (miss_start) begin
            miss_state <= MISS_ADDR;
            miss_type  <= p2_type;
          end
        end
        MISS_ADDR: begin
          if (aborting) begin
            miss_state <= MISS_IDLE;
          end else begin
            miss_state    <= MISS_REQUEST;
            type_rq_valid <= 1'b1;
            type_rq_addr  <= {entry_addr[44:2], 5'd0};
            miss_word     <= entry_addr[1:0];
          end
        end
        MISS_REQUEST: begin
          // The mif takes no request while aborting
          if (aborting) begin
            miss_state    <= MISS_IDLE;
            type_rq_valid <= 1'b0;
          end else if (type_rq_ready) begin
            miss_state    <= MISS_WAIT;
            type_rq_valid <= 1'b0;
          end
        end
        MISS_WAIT: begin
          // The mif may drop a read held when the abort came, so aborting
          // ends the wait; a late beat then finds the parser idle.
          if (aborting) begin
            miss_state <= MISS_IDLE;
          end else if (rs_type_valid) begin
            miss_state  <= MISS_FILL;
            miss_counts <= rs_counts;
            fill_word   <= '0;
          end
        end
        default: begin
          fill_word <= fill_word + 2'd1;
          if (aborting || (fill_word == 2'd3))
            miss_state <= MISS_IDLE;
        end
      endcase
    end
  end

  // Valid bits, cleared in one cycle by start
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      type_valid <= '0;
    else if (fill_write)
      type_valid[fill_index] <= 1'b1;
  end

  assign header_idle = !p0_valid && !p1_valid && !p2_valid && !result_valid
                       && (miss_state == MISS_IDLE);

  // ASSERTIONS

  // Unused cache bits read back as written
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    p1_hit |-> (cache_rdata[63:41] == '0));

  // A type beat comes only for the fetch in flight
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || stop)
    rs_type_valid |-> (miss_state == MISS_WAIT));

endmodule
