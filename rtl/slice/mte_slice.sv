// Hardened slice: bitmap bank, mark stack and object traversal of one eighth of the heap.
module mte_slice #(
  parameter int NUM_CTX = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  // SCAN
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,     // read once the chains are stitched
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  // CONFIGURATION AND CONTROL
  input  logic         cfg_we,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         ctl_start,
  input  logic         ctl_abort,
  input  logic         ctl_drain,

  // STATUS
  output logic         sts_idle,
  output logic         sts_drained,
  output logic         sts_spilling,
  output logic         sts_spill_seen,
  output logic         sts_error,
  output logic         sts_marked,
  output logic         sts_tested,
  output logic [2:0]   sts_dropped,

  // MEMORY REQUESTS
  output logic         mrd_valid,
  output logic         mrd_hdr,
  output logic [47:0]  mrd_addr,
  output logic [3:0]   mrd_len,
  output logic [4:0]   mrd_tag,
  input  logic         mrd_gnt,
  input  logic [4:0]   mrd_gnt_tag,
  output logic         mwr_valid,
  output logic [47:0]  mwr_addr,
  output logic [127:0] mwr_data,
  output logic [4:0]   mwr_tag,
  input  logic         mwr_gnt,
  input  logic [4:0]   mwr_gnt_tag,
  input  logic         mrs_valid,
  input  logic [4:0]   mrs_tag,
  input  logic [255:0] mrs_data,
  input  logic         mrs_last,
  input  logic         mrs_err,
  input  logic         mwb_valid,
  input  logic [4:0]   mwb_tag,
  input  logic         mwb_err,

  // REFERENCES
  output logic         xo_valid,
  output logic [47:0]  xo_ref,
  input  logic         xo_credit,
  input  logic         bi_valid,
  input  logic [47:0]  bi_ref,
  output logic         bi_credit
);

  logic         start;
  logic         abort;
  logic         drain;
  logic         aborting;
  logic [34:0]  cfg_heap_base;
  logic [34:0]  cfg_heap_limit;
  logic [43:0]  cfg_bitmap_base;
  logic [44:0]  cfg_type_base;
  logic [43:0]  cfg_spill_base;
  logic [27:0]  cfg_spill_size;
  logic [4:0]   cfg_ctx_limit;

  logic         push_valid;
  logic [47:0]  push_ref;
  logic         stk_push_ok;
  logic         stk_pop_valid;
  logic [47:0]  stk_pop_ref;
  logic         stk_pop_ready;

  logic [4:0]          rq_valid;
  logic [4:0][47:0]    rq_addr;
  logic [4:0][3:0]     rq_len;
  logic [4:0][7:0]     rq_id;
  logic [4:0]          rq_ready;
  logic [4:0]          rs_valid;
  logic [7:0]          rs_id;
  logic [255:0]        rs_data;
  logic                rs_last;
  logic                rs_err;
  logic [1:0]          wq_valid;
  logic [1:0][47:0]    wq_addr;
  logic [1:0][127:0]   wq_data;
  logic [1:0][7:0]     wq_id;
  logic [1:0]          wq_ready;
  logic [1:0]          wb_valid;
  logic [7:0]          wb_id;
  logic                wb_err;

  logic         bank_idle;
  logic         bank_drained;
  logic         bank_marked;
  logic         bank_tested;
  logic         stack_empty;
  logic         stack_spilling;
  logic         stack_overflow;
  logic         trav_idle;
  logic [2:0]   trav_dropped;
  logic         mif_idle;
  logic         mif_err;

  logic         rst_q_n;

  // Chains are stitched in layout
  assign scan_out = '0;

  // RESET PORT REGISTER
  // The top's synchronized reset enters a flop like every other port, so
  // its long wire from the strip ends at one pin and not at every unit.
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // CONFIGURATION, CONTROL AND STATUS
  mte_slice_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .test_mode       (test_mode),
    .slice_id        (slice_id),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .ctl_start       (ctl_start),
    .ctl_abort       (ctl_abort),
    .ctl_drain       (ctl_drain),
    .start           (start),
    .abort           (abort),
    .drain           (drain),
    .aborting        (aborting),
    .cfg_heap_base   (cfg_heap_base),
    .cfg_heap_limit  (cfg_heap_limit),
    .cfg_bitmap_base (cfg_bitmap_base),
    .cfg_type_base   (cfg_type_base),
    .cfg_spill_base  (cfg_spill_base),
    .cfg_spill_size  (cfg_spill_size),
    .cfg_ctx_limit   (cfg_ctx_limit),
    .bank_idle       (bank_idle),
    .bank_drained    (bank_drained),
    .bank_marked     (bank_marked),
    .bank_tested     (bank_tested),
    .stack_empty     (stack_empty),
    .stack_spilling  (stack_spilling),
    .stack_overflow  (stack_overflow),
    .trav_idle       (trav_idle),
    .trav_dropped    (trav_dropped),
    .mif_idle        (mif_idle),
    .mif_err         (mif_err),
    .sts_idle        (sts_idle),
    .sts_drained     (sts_drained),
    .sts_spilling    (sts_spilling),
    .sts_spill_seen  (sts_spill_seen),
    .sts_error       (sts_error),
    .sts_marked      (sts_marked),
    .sts_tested      (sts_tested),
    .sts_dropped     (sts_dropped)
  );

  // TEST-AND-SET BANK
  mte_bank u_bank (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .test_mode       (test_mode),
    .start           (start),
    .abort           (abort),
    .aborting        (aborting),
    .drain           (drain),
    .cfg_heap_base   (cfg_heap_base),
    .cfg_bitmap_base (cfg_bitmap_base),
    .bi_valid        (bi_valid),
    .bi_ref          (bi_ref),
    .bi_credit       (bi_credit),
    .push_valid      (push_valid),
    .push_ref        (push_ref),
    .stk_push_ok     (stk_push_ok),
    .rd_valid        (rq_valid[4]),
    .rd_addr         (rq_addr[4]),
    .rd_len          (rq_len[4]),
    .rd_id           (rq_id[4]),
    .rd_ready        (rq_ready[4]),
    .rs_valid        (rs_valid[4]),
    .rs_id           (rs_id),
    .rs_data         (rs_data),
    .rs_err          (rs_err),
    .wr_valid        (wq_valid[1]),
    .wr_addr         (wq_addr[1]),
    .wr_data         (wq_data[1]),
    .wr_id           (wq_id[1]),
    .wr_ready        (wq_ready[1]),
    .wb_valid        (wb_valid[1]),
    .wb_id           (wb_id),
    .wb_err          (wb_err),
    .bank_idle       (bank_idle),
    .bank_drained    (bank_drained),
    .bank_marked     (bank_marked),
    .bank_tested     (bank_tested)
  );

  // MARK STACK
  mte_stack u_stack (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .test_mode       (test_mode),
    .start           (start),
    .aborting        (aborting),
    .cfg_spill_base  (cfg_spill_base),
    .cfg_spill_size  (cfg_spill_size),
    .push_valid      (push_valid),
    .push_ref        (push_ref),
    .stk_push_ok     (stk_push_ok),
    .stk_pop_valid   (stk_pop_valid),
    .stk_pop_ref     (stk_pop_ref),
    .stk_pop_ready   (stk_pop_ready),
    .rd_valid        (rq_valid[3]),
    .rd_addr         (rq_addr[3]),
    .rd_len          (rq_len[3]),
    .rd_id           (rq_id[3]),
    .rd_ready        (rq_ready[3]),
    .rs_valid        (rs_valid[3]),
    .rs_id           (rs_id),
    .rs_data         (rs_data),
    .rs_last         (rs_last),
    .rs_err          (rs_err),
    .wr_valid        (wq_valid[0]),
    .wr_addr         (wq_addr[0]),
    .wr_data         (wq_data[0]),
    .wr_id           (wq_id[0]),
    .wr_ready        (wq_ready[0]),
    .wb_valid        (wb_valid[0]),
    .wb_id           (wb_id),
    .wb_err          (wb_err),
    .stack_empty     (stack_empty),
    .stack_spilling  (stack_spilling),
    .stack_overflow  (stack_overflow)
  );

  // MEMORY INTERFACE
  mte_mif u_mif (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .start           (start),
    .aborting        (aborting),
    .rq_valid        (rq_valid),
    .rq_addr         (rq_addr),
    .rq_len          (rq_len),
    .rq_id           (rq_id),
    .rq_ready        (rq_ready),
    .rs_valid        (rs_valid),
    .rs_id           (rs_id),
    .rs_data         (rs_data),
    .rs_last         (rs_last),
    .rs_err          (rs_err),
    .wq_valid        (wq_valid),
    .wq_addr         (wq_addr),
    .wq_data         (wq_data),
    .wq_id           (wq_id),
    .wq_ready        (wq_ready),
    .wb_valid        (wb_valid),
    .wb_id           (wb_id),
    .wb_err          (wb_err),
    .mrd_valid       (mrd_valid),
    .mrd_hdr         (mrd_hdr),
    .mrd_addr        (mrd_addr),
    .mrd_len         (mrd_len),
    .mrd_tag         (mrd_tag),
    .mrd_gnt         (mrd_gnt),
    .mrd_gnt_tag     (mrd_gnt_tag),
    .mwr_valid       (mwr_valid),
    .mwr_addr        (mwr_addr),
    .mwr_data        (mwr_data),
    .mwr_tag         (mwr_tag),
    .mwr_gnt         (mwr_gnt),
    .mwr_gnt_tag     (mwr_gnt_tag),
    .mrs_valid       (mrs_valid),
    .mrs_tag         (mrs_tag),
    .mrs_data        (mrs_data),
    .mrs_last        (mrs_last),
    .mrs_err         (mrs_err),
    .mwb_valid       (mwb_valid),
    .mwb_tag         (mwb_tag),
    .mwb_err         (mwb_err),
    .mif_idle        (mif_idle),
    .mif_err         (mif_err)
  );

  // OBJECT TRAVERSAL
  logic [4:0]   trav_beat_ctx;
  logic [1:0]   trav_beat_header_word;
  logic [3:0]   trav_beat_field_mask;
  logic [4:0]   trav_room;
  logic         trav_reserve_header;
  logic [4:0]   trav_reserve_beats;
  logic         trav_range_valid;
  logic [4:0]   trav_range_ctx;
  logic [14:0]  trav_range_beats;
  logic [1:0]   trav_range_lowest_word;
  logic         trav_taken_valid;
  logic [4:0]   trav_taken_ctx;
  logic         trav_parse_valid;
  logic [3:0]   trav_parse_slot;
  logic [4:0]   trav_parse_ctx;
  logic [1:0]   trav_parse_header_word;
  logic [31:0]  trav_parse_type;
  logic         trav_result_valid;
  logic         trav_result_hit;
  logic         trav_result_wait;
  logic [3:0]   trav_result_slot;
  logic [3:0]   trav_result_mask;
  logic         trav_rearm;
  logic         trav_header_idle;
  logic         trav_extract_idle;
  logic [191:0] trav_rs_refs;
  logic [63:0]  trav_rs_counts;

  // Bits 47:0 and 15:0 of the four words of a read beat
  for (genvar j = 0; j < 4; j++) begin : g_trav_rs
    assign trav_rs_refs[48 * j +: 48]   = rs_data[64 * j +: 48];
    assign trav_rs_counts[16 * j +: 16] = rs_data[64 * j +: 16];
  end

  mte_oot #(
    .NUM_CTX (NUM_CTX)
  ) u_oot (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .test_mode         (test_mode),
    .start             (start),
    .aborting          (aborting),
    .cfg_ctx_limit     (cfg_ctx_limit),
    .stk_pop_valid     (stk_pop_valid),
    .stk_pop_ref       (stk_pop_ref),
    .stk_pop_ready     (stk_pop_ready),
    .header_rq_valid   (rq_valid[0]),
    .header_rq_addr    (rq_addr[0]),
    .header_rq_len     (rq_len[0]),
    .header_rq_id      (rq_id[0]),
    .header_rq_ready   (rq_ready[0]),
    .field_rq_valid    (rq_valid[1]),
    .field_rq_addr     (rq_addr[1]),
    .field_rq_len      (rq_len[1]),
    .field_rq_id       (rq_id[1]),
    .field_rq_ready    (rq_ready[1]),
    .rs_header_valid   (rs_valid[0]),
    .rs_field_valid    (rs_valid[1]),
    .rs_id             (rs_id),
    .beat_ctx          (trav_beat_ctx),
    .beat_header_word  (trav_beat_header_word),
    .beat_field_mask   (trav_beat_field_mask),
    .room              (trav_room),
    .reserve_header    (trav_reserve_header),
    .reserve_beats     (trav_reserve_beats),
    .range_valid       (trav_range_valid),
    .range_ctx         (trav_range_ctx),
    .range_beats       (trav_range_beats),
    .range_lowest_word (trav_range_lowest_word),
    .taken_valid       (trav_taken_valid),
    .taken_ctx         (trav_taken_ctx),
    .header_idle       (trav_header_idle),
    .extract_idle      (trav_extract_idle),
    .trav_idle         (trav_idle)
  );

  mte_hdr u_hdr (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .start             (start),
    .aborting          (aborting),
    .cfg_type_base     (cfg_type_base),
    .parse_valid       (trav_parse_valid),
    .parse_slot        (trav_parse_slot),
    .parse_ctx         (trav_parse_ctx),
    .parse_header_word (trav_parse_header_word),
    .parse_type        (trav_parse_type),
    .type_rq_valid     (rq_valid[2]),
    .type_rq_addr      (rq_addr[2]),
    .type_rq_len       (rq_len[2]),
    .type_rq_id        (rq_id[2]),
    .type_rq_ready     (rq_ready[2]),
    .rs_type_valid     (rs_valid[2]),
    .rs_counts         (trav_rs_counts),
    .result_valid      (trav_result_valid),
    .result_hit        (trav_result_hit),
    .result_wait       (trav_result_wait),
    .result_slot       (trav_result_slot),
    .result_mask       (trav_result_mask),
    .rearm             (trav_rearm),
    .range_valid       (trav_range_valid),
    .range_ctx         (trav_range_ctx),
    .range_beats       (trav_range_beats),
    .range_lowest_word (trav_range_lowest_word),
    .header_idle       (trav_header_idle)
  );

  mte_extract u_extract (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .test_mode         (test_mode),
    .start             (start),
    .aborting          (aborting),
    .cfg_heap_base     (cfg_heap_base),
    .cfg_heap_limit    (cfg_heap_limit),
    .rs_header_valid   (rs_valid[0]),
    .rs_field_valid    (rs_valid[1]),
    .rs_refs           (trav_rs_refs),
    .beat_ctx          (trav_beat_ctx),
    .beat_header_word  (trav_beat_header_word),
    .beat_field_mask   (trav_beat_field_mask),
    .reserve_header    (trav_reserve_header),
    .reserve_beats     (trav_reserve_beats),
    .room              (trav_room),
    .taken_valid       (trav_taken_valid),
    .taken_ctx         (trav_taken_ctx),
    .parse_valid       (trav_parse_valid),
    .parse_slot        (trav_parse_slot),
    .parse_ctx         (trav_parse_ctx),
    .parse_header_word (trav_parse_header_word),
    .parse_type        (trav_parse_type),
    .result_valid      (trav_result_valid),
    .result_hit        (trav_result_hit),
    .result_wait       (trav_result_wait),
    .result_slot       (trav_result_slot),
    .result_mask       (trav_result_mask),
    .rearm             (trav_rearm),
    .xo_valid          (xo_valid),
    .xo_ref            (xo_ref),
    .xo_credit         (xo_credit),
    .trav_dropped      (trav_dropped),
    .extract_idle      (trav_extract_idle)
  );

endmodule
