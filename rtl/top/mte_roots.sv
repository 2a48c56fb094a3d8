// Root-list fetch: burst reads of the root words into a beat buffer that feeds the lanes.
module mte_roots (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             run_start,
  input  logic             run_active,     // state is dropped while low
  input  logic             marking_open,
  input  logic [42:0]      root_base,      // ROOT_BASE[47:5]
  input  logic [31:0]      root_count,
  // read request, source 8 at the arbiter
  output logic             request_valid,
  output logic [42:0]      request_addr,
  output logic [3:0]       request_len,
  input  logic             request_grant,
  // read beats of source 8
  input  logic             beat_valid,
  input  logic [3:0][47:0] beat_word,
  // head beat to the lanes
  output logic             head_valid,
  output logic [3:0]       head_mask,
  output logic [3:0][47:0] head_word,
  input  logic             head_take,
  output logic             done
);

  localparam int BUFFER_BEATS = 8;
  localparam int ENTRY_WIDTH = 4 + 4 * 48;

  logic [42:0] next_beat;        // next beat address, 32-byte units
  logic [30:0] beats_to_issue;
  logic [3:0]  reserved;         // buffered beats and beats of issued bursts
  logic [3:0]  burst_room;
  logic [3:0]  burst;
  logic        can_issue;
  logic [31:0] words_left;
  logic [3:0]  beat_mask;
  logic        write;
  logic [3:0]  count;
  logic [3:0]  write_index;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [ENTRY_WIDTH-1:0] entry [BUFFER_BEATS];

  // CONFIGURATION COPY
  // ROOT_BASE and ROOT_COUNT are held at the far end of the strip and never
  // change during a run; a local copy keeps the long wires free of logic.
  logic [42:0] base_copy;
  logic [31:0] count_copy;

  always_ff @(posedge clk) begin
    base_copy <= root_base;
    count_copy <= root_count;
  end

  // BURST SIZE
  // Bursts stop at 256-byte boundaries, so none can cross 4 KB.
  assign burst_room = 4'd8 - {1'b0, next_beat[2:0]};
  assign burst = (beats_to_issue < 31'(burst_room)) ? beats_to_issue[3:0] : burst_room;
  assign can_issue = marking_open && !request_valid && (beats_to_issue != 31'd0)
                     && ((5'(reserved) + 5'(burst)) <= 5'(BUFFER_BEATS));

  // READ ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n || !run_active) begin
      request_valid <= 1'b0;
      beats_to_issue <= '0;
      reserved <= '0;
    end else if (run_start) begin
      request_valid <= 1'b0;
      beats_to_issue <= 31'((33'(count_copy) + 33'd3) >> 2);
      reserved <= '0;
    end else begin
      if (request_grant)
        request_valid <= 1'b0;
      else if (can_issue)
        request_valid <= 1'b1;

      if (can_issue)
        beats_to_issue <= beats_to_issue - 31'(burst);

      reserved <= reserved + (can_issue ? burst : 4'd0) - 4'(head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_beat <= '0;
      request_addr <= '0;
      request_len <= '0;
    end else if (run_start) begin
      next_beat <= base_copy;
    end else if (can_issue) begin
      next_beat <= next_beat + 43'(burst);
      request_addr <= next_beat;
      request_len <= burst - 4'd1;
    end
  end

  // WORDS OF EACH BEAT
  // Words past ROOT_COUNT in the last beat are masked off.
  assign write = beat_valid && run_active;

  always_comb begin
    if (words_left[31:2] != 30'd0)
      beat_mask = 4'b1111;
    else
      beat_mask = 4'((5'd1 << words_left[1:0]) - 5'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      words_left <= '0;
    else if (run_start)
      words_left <= count_copy;
    else if (write)
      words_left <= (words_left[31:2] != 30'd0) ? (words_left - 32'd4) : 32'd0;
  end

  // BEAT BUFFER
  // Entry 0 is the head. Each entry has its own clock gate, opened to shift
  // the buffer down or to take a beat.
  assign write_index = count - 4'(head_take);
  assign write_entry = {beat_mask, beat_word};

  always_ff @(posedge clk) begin
    if (!rst_n || !run_active)
      count <= '0;
    else
      count <= count + 4'(write) - 4'(head_take);
  end

  for (genvar k = 0; k < BUFFER_BEATS; k++) begin : g_entry
    logic                   shift_in;
    logic                   enable;
    logic                   gclk;
    logic [ENTRY_WIDTH-1:0] data;

    if (k + 1 < BUFFER_BEATS) begin : g_shift
      assign shift_in = head_take && (4'(k + 1) < count);
    end else begin : g_top
      assign shift_in = 1'b0;
    end

    assign enable = shift_in || (write && (write_index == 4'(k)));

    mte_clk_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    if (k + 1 < BUFFER_BEATS) begin : g_load
      always_ff @(posedge gclk) begin
        data <= shift_in ? entry[k+1] : write_entry;
      end
    end else begin : g_load_top
      always_ff @(posedge gclk) begin
        data <= write_entry;
      end
    end

    assign entry[k] = data;
  end

  assign head_valid = (count != 4'd0);
  assign head_mask = entry[0][ENTRY_WIDTH-1 -: 4];
  assign head_word = entry[0][4*48-1:0];

  assign done = (beats_to_issue == 31'd0) && (reserved == 4'd0) && !request_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write |-> (count < 4'(BUFFER_BEATS)) || head_take);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_take |-> head_valid);

endmodule
