// Test-and-set bank: the slice's bitmap cache, which sets each reference's mark bit once.
module mte_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic         abort,
  input  logic         aborting,
  input  logic         drain,
  input  logic [34:0]  cfg_heap_base,     // HEAP_BASE[47:13]
  input  logic [43:0]  cfg_bitmap_base,   // BITMAP_BASE[47:4]
  input  logic         bi_valid,
  input  logic [47:0]  bi_ref,
  output logic         bi_credit,
  output logic         push_valid,
  output logic [47:0]  push_ref,
  input  logic         stk_push_ok,
  output logic         rd_valid,
  output logic [47:0]  rd_addr,
  output logic [3:0]   rd_len,
  output logic [7:0]   rd_id,
  input  logic         rd_ready,
  input  logic         rs_valid,
  input  logic [7:0]   rs_id,
  input  logic [255:0] rs_data,
  input  logic         rs_err,
  output logic         wr_valid,
  output logic [47:0]  wr_addr,
  output logic [127:0] wr_data,
  output logic [7:0]   wr_id,
  input  logic         wr_ready,
  input  logic         wb_valid,
  input  logic [7:0]   wb_id,
  input  logic         wb_err,
  output logic         bank_idle,
  output logic         bank_drained,
  output logic         bank_marked,
  output logic         bank_tested
);

  logic stop;
  assign stop = abort || aborting;

  // LINE ADDRESS BASE
  // The line of reference r is at 16 * (line_base + r[47:10]); the subtraction
  // has its own cycle and the configuration never changes while busy.
  logic [43:0] line_base;

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_base <= '0;
    else
      line_base <= cfg_bitmap_base - 44'({cfg_heap_base, 3'b000});
  end

  // STAGE REGISTERS
  logic         b0_valid;
  logic         b0_flush;
  logic [47:3]  b0_ref;
  logic         b1_valid;
  logic         b1_flush;
  logic [47:3]  b1_ref;
  logic         b1_line_valid;
  logic         b1_line_dirty;
  logic [3:0]   b1_wait;
  logic         b1_near;
  logic         b1_same_word;
  logic         b2_valid;
  logic [47:3]  b2_ref;
  logic [127:0] b2_line;
  logic [29:0]  b2_victim;
  logic         b2_tested;
  logic         b2_write;
  logic         b2_allocate;
  logic         b2_flush_write;
  logic         b2_fill;
  logic         b2_writeback;
  logic [3:0]   b2_slot;
  logic         b2_park;
  logic [3:0]   b2_wait;
  logic         b2_resource;

  // UNITS
  logic         queue_valid;
  logic [47:3]  queue_ref;
  logic         queue_pop;
  logic         retry_ready;
  logic [47:3]  retry_ref;
  logic         missq_empty;
  logic         line_valid;
  logic         line_dirty;
  logic         any_dirty;
  logic [3:0]   pending_match;
  logic [3:0]   slot_busy;
  logic [3:0]   slot_held;
  logic [3:0]   slot_taken;
  logic         writeback_busy;
  logic         fill_pending;
  logic         fill_write;
  logic [7:0]   fill_index;
  logic [31:0]  fill_tag_word;
  logic [127:0] fill_data;
  logic         resource_free;
  logic         flush_free;
  logic         flush_busy_any;
  logic         flush_held;
  logic         flush_room;
  logic         flush_ahead;
  logic         scan_dirty;
  logic         retry_take;
  logic         queue_take;
  logic         flush_take;
  logic         b0_take;
  logic [3:0]   reserved;
  logic         draining;
  logic [7:0]   scan_index;

  mte_bank_inq u_inq (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (bi_valid),
    .push_ref   (bi_ref[47:3]),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_ref   (queue_ref),
    .credit     (bi_credit)
  );

  // A slot is taken while its fill or write is outstanding and, after that,
  // until the reference that allocated it has retried.
  assign slot_taken    = slot_busy | slot_held;
  assign resource_free = slot_taken != 4'hf && !writeback_busy && !flush_held;

  // Tests wait while a drain write-back is allocated or outstanding: a hit
  // could dirty the line again and a miss could read it before the write
  // response, and drain write-backs keep no index pending.
  assign flush_held = flush_busy_any || b2_flush_write;
  assign flush_room = !writeback_busy && flush_free;

  mte_bank_missq u_missq (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .clear           (stop),
    .insert          (b2_park && !stop),
    .insert_ref      (b2_ref),
    .insert_wait     (b2_wait),
    .insert_resource (b2_resource),
    .insert_owner    (b2_allocate),
    .slot_busy       (slot_busy),
    .resource_free   (resource_free),
    .take            (retry_take),
    .slot_held       (slot_held),
    .ready           (retry_ready),
    .ready_ref       (retry_ref),
    .empty           (missq_empty)
  );

  mte_bank_lines u_lines (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .invalidate   (start),
    .drop_dirty   (stop),
    .lookup_index (b0_ref[20:13]),
    .lookup_valid (line_valid),
    .lookup_dirty (line_dirty),
    .scan_index   (scan_index),
    .scan_dirty   (scan_dirty),
    .fill         (fill_write),
    .fill_index   (fill_index),
    .mark_dirty   (b2_write),
    .mark_clean   (((b2_allocate && b2_writeback) || b2_flush_write) && !stop),
    .update_index (b2_ref[20:13]),
    .any_dirty    (any_dirty)
  );

  mte_bank_mshr u_mshr (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .abort              (abort),
    .stop               (stop),
    .line_base          (line_base),
    .allocate           (b2_allocate && !stop),
    .allocate_slot      (b2_slot),
    .allocate_line      (b2_ref[47:10]),
    .allocate_fill      (b2_fill),
    .allocate_writeback (b2_writeback),
    .victim_line        ({b2_victim[26:0], b2_ref[20:13], b2_victim[29:27]}),
    .victim_data        (b2_line),
    .allocate_flush     (b2_flush_write && !stop),
    .flush_free         (flush_free),
    .flush_busy_any     (flush_busy_any),
    .slot_held          (slot_held),
    .lookup_index       (b0_ref[20:13]),
    .lookup_match       (pending_match),
    .slot_busy          (slot_busy),
    .writeback_busy     (writeback_busy),
    .fill_pending       (fill_pending),
    .fill_write         (fill_write),
    .fill_index         (fill_index),
    .fill_tag_word      (fill_tag_word),
    .fill_data          (fill_data),
    .rd_valid           (rd_valid),
    .rd_addr            (rd_addr),
    .rd_id              (rd_id),
    .rd_ready           (rd_ready),
    .rs_valid           (rs_valid),
    .rs_id              (rs_id),
    .rs_data            (rs_data),
    .wr_valid           (wr_valid),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_id              (wr_id),
    .wr_ready           (wr_ready),
    .wb_valid           (wb_valid),
    .wb_id              (wb_id)
  );

  assign rd_len = 4'd0;

  // SRAM PORT
  // One access a cycle: a B2 write first, then a fill, then the B0 read. B1
  // and B2 never wait, so B0 holds its reference while the port is taken.
  logic b0_read;
  logic b0_free;

  assign fill_write = fill_pending && !b2_write && !stop;
  assign b0_read    = b0_valid && !b2_write && !fill_pending;
  assign b0_free    = !b0_valid || b0_read;

  // B0 ENTRY
  // A test enters only with a stack push guaranteed (stk_push_ok covers the
  // up to three tests in B0 to B2 and the new one) and, from the input queue,
  // with a miss-queue entry reserved for every test in B0 to B2 or parked.
  assign retry_take = b0_free && !stop && stk_push_ok && retry_ready;
  assign queue_take = b0_free && !stop && stk_push_ok && !retry_ready && queue_valid && !reserved[3];
  assign flush_take = b0_free && !stop && !retry_take && !queue_take && draining && scan_dirty && flush_room && !flush_ahead;
  assign b0_take    = retry_take || queue_take || flush_take;
  assign queue_pop  = queue_take || (stop && queue_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else if (stop)
      reserved <= '0;
    else
      reserved <= reserved + 4'(queue_take) - 4'(b2_tested);
  end

  // B0
  logic b0_clk;

  mte_clk_gate u_b0_gate (
    .clk       (clk),
    .enable    (b0_take),
    .test_mode (test_mode),
    .gclk      (b0_clk)
  );

  always_ff @(posedge b0_clk) begin
    b0_flush <= flush_take;
    if (retry_take)
      b0_ref <= retry_ref;
    else if (queue_take)
      b0_ref <= queue_ref;
    else
      b0_ref <= {27'b0, scan_index, 10'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop)
      b0_valid <= 1'b0;
    else if (b0_take)
      b0_valid <= 1'b1;
    else if (b0_read)
      b0_valid <= 1'b0;
  end

  // Address compares: the pending misses by index, B1 by index (for
  // forwarding and for a miss it may allocate), B2 if it allocates now.
  logic       b0_near;
  logic       b0_same_word;
  logic       b0_near_b2;
  logic [3:0] b0_wait;

  assign b0_near      = b1_valid && b1_ref[20:13] == b0_ref[20:13];
  assign b0_same_word = b0_near && b1_ref[9:3] == b0_ref[9:3];
  assign b0_near_b2   = b2_valid && b2_allocate && b2_ref[20:13] == b0_ref[20:13];
  assign b0_wait      = pending_match | (b0_near_b2 ? b2_slot : 4'b0);

  // B1
  logic b1_clk;

  mte_clk_gate u_b1_gate (
    .clk       (clk),
    .enable    (b0_read),
    .test_mode (test_mode),
    .gclk      (b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    b1_flush      <= b0_flush;
    b1_ref        <= b0_ref;
    b1_line_valid <= line_valid;
    b1_line_dirty <= line_dirty;
    b1_wait       <= b0_wait;
    b1_near       <= b0_near;
    b1_same_word  <= b0_same_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      b1_valid <= 1'b0;
    else
      b1_valid <= b0_read && !stop;
  end

  // SRAMs
  logic [7:0]   data_address;
  logic         data_enable;
  logic         data_write;
  logic [127:0] data_write_data;
  logic [127:0] data_read;
  logic [7:0]   tag_address;
  logic         tag_enable;
  logic [31:0]  tag_read;
  logic [127:0] b2_bit_mask;

  assign b2_bit_mask     = 128'b1 << b2_ref[9:3];
  assign data_address    = b2_write ? b2_ref[20:13] : fill_write ? fill_index : b0_ref[20:13];
  assign data_enable     = b2_write || fill_write || b0_read;
  assign data_write      = b2_write || fill_write;
  assign data_write_data = b2_write ? b2_line | b2_bit_mask : fill_data;
  assign tag_address     = fill_write ? fill_index : b0_ref[20:13];
  assign tag_enable      = fill_write || b0_read;

  mte_sram_256x128 u_data (
    .clk   (clk),
    .ce    (data_enable),
    .we    (data_write),
    .addr  (data_address),
    .wdata (data_write_data),
    .rdata (data_read)
  );

  // Tag word: r[47:21] in bits 26:0 and r[12:10] in bits 29:27, so that a
  // victim's memory address can be formed from the word and the index.
  mte_sram_256x32 u_tag (
    .clk   (clk),
    .ce    (tag_enable),
    .we    (fill_write),
    .addr  (tag_address),
    .wdata (fill_tag_word),
    .rdata (tag_read)
  );

  // Error responses are reported by the memory interface; the bank uses the
  // beat as it is. Tag word bits 31:30 are always zero.
  logic unused_bits;
  assign unused_bits = ^{rs_err, wb_err, tag_read[31:30]};

  // B1 TEST
  // After the SRAM data only the tag compare, the OR of the bit set by the
  // reference in B2 and the bit select remain; every address compare was
  // registered in B0. A B2 write holds B0, so the reference now in B2 is the
  // only one whose set bit is not yet in the SRAM.
  logic         forward;
  logic         inherit;
  logic [3:0]   wait_slot;
  logic         parked;
  logic [127:0] b1_bit_mask;
  logic [127:0] b1_line;
  logic         bit_was_set;
  logic         hit;
  logic         victim_dirty;
  logic [3:0]   slot_free;
  logic [3:0]   slot_choice;
  logic         slot_ok;
  logic         writeback_ok;
  logic         allocate_ok;
  logic         test;
  logic         flush;
  logic         test_hit;
  logic         test_miss;
  logic         allocate;
  logic         flush_write;

  assign forward   = b1_near && b2_write;
  assign inherit   = b1_near && b2_allocate;
  assign wait_slot = b1_wait | (inherit ? b2_slot : 4'b0);
  assign parked    = wait_slot != 4'b0;

  assign b1_bit_mask = 128'b1 << b1_ref[9:3];
  assign b1_line     = data_read | (forward ? b2_bit_mask : 128'b0);
  assign bit_was_set = (data_read & b1_bit_mask) != 128'b0 || (b1_same_word && b2_write);
  assign hit         = b1_line_valid && tag_read[26:0] == b1_ref[47:21];

  // A bit set in B2 on this index belongs to the cached line, so it is also
  // part of the victim when B1 misses.
  assign victim_dirty = b1_line_valid && (b1_line_dirty || forward);

  // Resources for a new miss, leaving aside what B2 takes in this cycle
  assign slot_free    = ~slot_taken & ~(b2_allocate ? b2_slot : 4'b0);
  assign slot_choice  = slot_free & -slot_free;
  assign slot_ok      = slot_free != 4'b0;
  assign writeback_ok = !writeback_busy && !(b2_allocate && b2_writeback) && !b2_flush_write;
  assign allocate_ok  = slot_ok && (!victim_dirty || writeback_ok);

  // A flush of a dirty line that no slot holds pending is written back with
  // a drain write-back id; one that finds no room is taken on a later pass.
  assign test        = b1_valid && !b1_flush;
  assign flush       = b1_valid && b1_flush;
  assign test_hit    = test && !parked && !flush_held && hit;
  assign test_miss   = test && !parked && !flush_held && !hit;
  assign allocate    = test_miss && allocate_ok;
  assign flush_write = flush && !parked && victim_dirty && writeback_ok && flush_free;

  // B2
  logic b2_clk;

  mte_clk_gate u_b2_gate (
    .clk       (clk),
    .enable    (b1_valid),
    .test_mode (test_mode),
    .gclk      (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_ref       <= b1_ref;
    b2_line      <= b1_line;
    b2_victim    <= tag_read[29:0];
    b2_fill      <= !b1_flush;
    b2_writeback <= victim_dirty;
    b2_slot      <= slot_choice;
    b2_wait      <= parked ? wait_slot : allocate_ok && !flush_held ? slot_choice : 4'b0;
    b2_resource  <= !parked && !(allocate_ok && !flush_held);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      b2_valid       <= 1'b0;
      b2_tested      <= 1'b0;
      b2_write       <= 1'b0;
      b2_allocate    <= 1'b0;
      b2_flush_write <= 1'b0;
      b2_park        <= 1'b0;
    end else begin
      b2_valid       <= b1_valid;
      b2_tested      <= test_hit;
      b2_write       <= test_hit && !bit_was_set;
      b2_allocate    <= allocate;
      b2_flush_write <= flush_write;
      b2_park        <= test && !test_hit;
    end
  end

  // B2 RESULT
  assign push_valid  = b2_write;
  assign push_ref    = {b2_ref, 3'b000};
  assign bank_tested = b2_tested;
  assign bank_marked = b2_write;

  // DRAIN
  // The scan passes over the indexes until no line is dirty, one a cycle
  // over clean lines. A dirty line enters B0 as a flush once the write-back
  // register is free and no flush is ahead of it, takes the register and a
  // drain write-back id, and holds the id until the write response is back.
  logic idle;

  assign flush_ahead = (b0_valid && b0_flush) || (b1_valid && b1_flush) || b2_flush_write;

  assign idle = !queue_valid && !b0_valid && !b1_valid && !b2_valid && missq_empty && slot_busy == 4'b0 && !flush_busy_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining     <= 1'b0;
      scan_index   <= '0;
      bank_drained <= 1'b0;
    end else begin
      if (start || stop)
        draining <= 1'b0;
      else if (drain)
        draining <= 1'b1;
      else if (idle && !any_dirty)
        draining <= 1'b0;
      if (flush_take || (draining && !scan_dirty))
        scan_index <= scan_index + 8'd1;
      if (start)
        bank_drained <= 1'b0;
      else if (draining && !stop && idle && !any_dirty)
        bank_drained <= 1'b1;
    end
  end

  assign bank_idle = idle && !draining;

  // ASSERTIONS
  // Nothing stalls after B0.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) b1_valid && !stop |=> b2_valid);

  // The SRAM port serves one access a cycle, and B1 sees the data of its own read.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(b0_read && (b2_write || fill_write)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) b1_valid |-> $past(b0_read));

  // No reference is pushed twice within the reach of the forwarding.
  for (genvar distance = 1; distance <= 8; distance++) begin : g_no_double_push
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      push_valid |-> !($past(push_valid, distance) && $past(push_ref, distance) == push_ref));
  end

  // Markable references are 8-byte aligned, so bits 2:0 are not kept.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bi_valid |-> bi_ref[2:0] == 3'b000);

  // A B1 reference waits for at most one slot.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) b1_valid |-> $onehot0(wait_slot));

  // The miss-queue reservation never exceeds the eight entries.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reserved <= 4'd8);

  // A run starts with no reference and no live miss in the bank.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> !b0_valid && !b1_valid && !b2_valid && missq_empty);

endmodule
