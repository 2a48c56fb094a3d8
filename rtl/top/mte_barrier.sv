// Barrier feed input and the four reference lanes shared with the root fetch.
module mte_barrier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             run_active,    // lanes are flushed while low
  input  logic             marking_open,  // caches invalidated, termination not yet detected
  input  logic             feed_closed,   // termination about to be decided
  input  logic [34:0]      heap_base,     // HEAP_BASE[47:13]
  input  logic [34:0]      heap_limit,    // HEAP_LIMIT[47:13]
  // barrier port
  input  logic             bar_valid,
  output logic             bar_ready,
  input  logic [191:0]     bar_ref,
  // root beats
  input  logic             root_valid,
  input  logic [3:0]       root_mask,
  input  logic [3:0][47:0] root_word,
  output logic             root_take,
  // lanes to the crossbar
  output logic [3:0]       lane_valid,
  output logic [3:0][44:0] lane_ref,
  input  logic [3:0]       lane_pop,
  // status
  output logic [3:0]       lane_write,    // markable words entering the lanes
  output logic [2:0]       lane_dropped,  // unmarkable words dropped this cycle
  output logic             empty
);

  localparam int LANE_DEPTH = 4;

  logic             flush;
  logic             bar_in_valid;
  logic [191:0]     bar_in_ref;
  logic             bar_offered;
  logic             stage_load;
  logic [3:0][47:0] stage_word;
  logic [3:0]       stage_present;
  logic [3:0]       stage_markable;
  logic             lane_stage_valid;
  logic [3:0]       lane_stage_write;
  logic [3:0]       lane_stage_drop;
  logic [3:0][44:0] lane_stage_ref;
  logic [3:0][2:0]  lane_count;
  logic [3:0][2:0]  reserved;
  logic             room_for_barrier;
  logic             room_for_root;

  assign flush = !run_active;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_in_valid <= 1'b0;
      bar_offered <= 1'b0;
    end else begin
      bar_in_valid <= bar_valid && bar_ready && run_active;
      bar_offered <= bar_valid;
    end
  end

  always_ff @(posedge clk) begin
    bar_in_ref <= bar_ref;
  end

  // MARKABLE CHECK
  // A barrier beat in the input register always goes on; a root beat enters
  // only in a cycle where no barrier beat can be in the input register.
  assign stage_load = bar_in_valid || root_take;

  for (genvar i = 0; i < 4; i++) begin : g_check
    logic [47:0] word;
    logic        nonzero;
    logic        in_heap;

    assign word = bar_in_valid ? bar_in_ref[48*i +: 48] : root_word[i];
    assign nonzero = (word != 48'd0);
    assign in_heap = (word[47:13] >= heap_base) && (word[47:13] < heap_limit);

    assign stage_word[i] = word;
    assign stage_present[i] = bar_in_valid ? nonzero : root_mask[i];
    assign stage_markable[i] = stage_present[i] && nonzero && (word[2:0] == 3'd0) && in_heap;
  end

  // LANE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lane_stage_valid <= 1'b0;
      lane_stage_write <= '0;
      lane_stage_drop <= '0;
    end else begin
      lane_stage_valid <= stage_load;
      lane_stage_write <= stage_markable & {4{stage_load}};
      lane_stage_drop <= stage_present & ~stage_markable & {4{stage_load}};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_stage_ref
    always_ff @(posedge clk) begin
      lane_stage_ref[i] <= stage_word[i][47:3];
    end
  end

  // LANE QUEUES
  for (genvar i = 0; i < 4; i++) begin : g_lane
    mte_ref_queue #(
      .DEPTH (LANE_DEPTH),
      .WIDTH (45)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .flush      (flush),
      .write      (lane_stage_write[i]),
      .write_data (lane_stage_ref[i]),
      .pop        (lane_pop[i]),
      .head_valid (lane_valid[i]),
      .head_data  (lane_ref[i]),
      .count      (lane_count[i])
    );
  end

  assign lane_write = lane_stage_write;
  assign lane_dropped = 3'(lane_stage_drop[0]) + 3'(lane_stage_drop[1])
                      + 3'(lane_stage_drop[2]) + 3'(lane_stage_drop[3]);

  // RESERVATIONS
  // Each lane counts a slot for every beat in the lane input register and
  // every queued word. A beat in the lane register that brings no word for
  // a lane gives that slot back.
  for (genvar i = 0; i < 4; i++) begin : g_reserve
    always_ff @(posedge clk) begin
      if (!rst_n || flush)
        reserved[i] <= '0;
      else
        reserved[i] <= reserved[i] + 3'(stage_load)
                     - 3'(lane_stage_valid && !lane_stage_write[i]) - 3'(lane_pop[i]);
    end
  end

  // bar_ready is computed without bar_valid: it leaves room for a beat in the
  // input register, one that may be taken this cycle and the next one.
  always_comb begin
    room_for_barrier = 1'b1;
    room_for_root = 1'b1;
    for (int i = 0; i < 4; i++) begin
      room_for_barrier = room_for_barrier
        && ((reserved[i] + 3'(bar_in_valid) + 3'(bar_ready)) < 3'(LANE_DEPTH));
      room_for_root = room_for_root && (reserved[i] < 3'(LANE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bar_ready <= 1'b0;
    else
      bar_ready <= run_active && marking_open && !feed_closed && !root_valid && room_for_barrier;
  end

  assign root_take = run_active && marking_open && root_valid && !bar_in_valid && !bar_ready
                     && room_for_root;

  assign empty = !bar_in_valid && !bar_offered && !lane_stage_valid && (lane_valid == 4'd0);

  // CHECKS
  for (genvar i = 0; i < 4; i++) begin : g_check_reserve
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reserved[i] <= 3'(LANE_DEPTH));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lane_count[i] <= reserved[i]);
  end

endmodule
