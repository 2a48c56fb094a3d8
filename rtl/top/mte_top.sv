// Imandra-MTE top level: eight mark slices and the shared crossbar, arbiter, root fetch, termination and registers.
module mte_top (
  // clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,           // also resets the mesh stop's side of the AXI and barrier ports
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]  scan_in,         // chain 16 is stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]  scan_out,
  // APB4 completer
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   pprot,           // ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,
  // AXI4 manager
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [8:0]   m_axi_arid,
  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [8:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [8:0]   m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [8:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  // barrier feed
  input  logic         bar_valid,
  output logic         bar_ready,
  input  logic [191:0] bar_ref
);

  // ===== RESETS =====
  // The synchronized core reset goes to every clk register and to the slices.
  logic core_rst_n;
  logic apb_rst_n;

  mte_rst_sync u_rst_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  mte_rst_sync u_rst_apb (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_n)
  );

  // The APB completer's state is cleared at once by presetn, so that no
  // access taken after presetn rises can meet a late reset.
  logic apb_clear_n;

  mte_rst_async u_rst_apb_clear (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_clear_n (apb_clear_n)
  );

  // ===== SLICE PORTS =====
  logic            cfg_we;
  logic [3:0]      cfg_addr;
  logic [31:0]     cfg_wdata;
  logic            ctl_start;
  logic            ctl_abort;
  logic            ctl_drain;
  logic [7:0]      sts_idle;
  logic [7:0]      sts_drained;
  logic [7:0]      sts_spilling;
  logic [7:0]      sts_spill_seen;
  logic [7:0]      sts_error;
  logic [7:0]      sts_marked;
  logic [7:0]      sts_tested;
  logic [7:0][2:0] sts_dropped;
  logic [7:0]      mrd_valid;
  logic [7:0]      mrd_hdr;
  // Addresses are 32-byte (read) and 16-byte (write) aligned and references
  // 8-byte aligned, so their low bits are not carried on.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0][47:0] mrd_addr;
  logic [7:0][47:0] mwr_addr;
  logic [7:0][47:0] xo_ref;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0][3:0]  mrd_len;
  logic [7:0][4:0]  mrd_tag;
  logic [7:0]       mrd_gnt;
  logic [7:0][4:0]  mrd_gnt_tag;
  logic [7:0]       mwr_valid;
  logic [7:0][127:0] mwr_data;
  logic [7:0][4:0]  mwr_tag;
  logic [7:0]       mwr_gnt;
  logic [7:0][4:0]  mwr_gnt_tag;
  logic [7:0]       mrs_valid;
  // verilator lint_off MULTIDRIVEN
  logic [7:0][4:0]  mrs_tag;        // each slice's element on its own gated clock
  logic [7:0][255:0] mrs_data;
  logic [7:0]       mrs_last;
  logic [7:0]       mrs_err;
  // verilator lint_on MULTIDRIVEN
  logic [7:0]       mwb_valid;
  logic [7:0][4:0]  mwb_tag;
  logic [7:0]       mwb_err;
  logic [7:0]       xo_valid;
  logic [7:0]       xo_credit;
  logic [7:0]       bi_valid;
  logic [7:0][44:0] bi_ref;
  logic [7:0]       bi_credit;
  logic [7:0][1:0]  slice_scan_out;

  logic [7:0][42:0] read_addr;
  logic [7:0][43:0] write_addr;
  logic [7:0][44:0] reference;

  for (genvar s = 0; s < 8; s++) begin : g_slice_bits
    assign read_addr[s] = mrd_addr[s][47:5];
    assign write_addr[s] = mwr_addr[s][47:4];
    assign reference[s] = xo_ref[s][47:3];
    assign scan_out[2*s +: 2] = slice_scan_out[s] & {2{scan_en}};
  end

  // Chain 16 (pclk) is stitched in layout
  assign scan_out[16] = 1'b0;

  // ===== INTERNAL SIGNALS =====
  logic            apb_request;
  logic            apb_write;
  logic [9:0]      apb_addr;
  logic [31:0]     apb_wdata;
  logic [3:0]      apb_strb;
  logic            apb_ack;
  logic [31:0]     apb_rdata;
  logic            apb_error;
  logic            apb_core_ready;
  logic            irq_level;
  logic            run_start;
  logic            run_active;
  logic            marking_open;
  logic            marking_end;
  logic            feed_closed;
  logic            run_done;
  logic            ar_idle;
  logic            aw_idle;
  logic            grants_off;
  logic            queues_empty;
  logic [34:0]     heap_base;
  logic [34:0]     heap_limit;
  logic [42:0]     root_base;
  logic [31:0]     root_count;
  logic            drain;
  logic            spill_any;
  logic [2:0]      lane_dropped;
  logic            read_error;
  logic            write_error;
  logic [7:0]      slice_error;
  logic            root_request_valid;
  logic [42:0]     root_request_addr;
  logic [3:0]      root_request_len;
  logic            root_grant;
  logic            root_beat_valid;
  logic [3:0][47:0] root_beat_word;
  logic            root_head_valid;
  logic [3:0]      root_head_mask;
  logic [3:0][47:0] root_head_word;
  logic            root_take;
  logic            roots_done;
  logic [3:0]      lane_valid;
  logic [3:0][44:0] lane_ref;
  logic [3:0]      lane_pop;
  logic [3:0]      lane_write;
  logic            barrier_empty;

  // ===== APB AND REGISTERS =====
  mte_apb u_apb (
    .pclk         (pclk),
    .prst_n       (apb_rst_n),
    .prst_clear_n (apb_clear_n),
    .core_reset_n (rst_n),
    .test_mode    (test_mode),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .apb_request  (apb_request),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_ack      (apb_ack),
    .apb_rdata    (apb_rdata),
    .apb_error    (apb_error),
    .irq_level    (irq_level),
    .core_ready   (apb_core_ready)
  );

  mte_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .apb_request    (apb_request),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_strb       (apb_strb),
    .apb_ack        (apb_ack),
    .apb_rdata      (apb_rdata),
    .apb_error      (apb_error),
    .irq_level      (irq_level),
    .apb_core_ready (apb_core_ready),
    .run_start      (run_start),
    .run_active     (run_active),
    .marking_open   (marking_open),
    .marking_end    (marking_end),
    .run_done       (run_done),
    .ar_idle        (ar_idle),
    .aw_idle        (aw_idle),
    .grants_off     (grants_off),
    .queues_empty   (queues_empty),
    .heap_base      (heap_base),
    .heap_limit     (heap_limit),
    .root_base      (root_base),
    .root_count     (root_count),
    .drain          (drain),
    .spill_any      (spill_any),
    .sts_spill_seen (sts_spill_seen),
    .sts_error      (sts_error),
    .sts_marked     (sts_marked),
    .sts_dropped    (sts_dropped),
    .lane_dropped   (lane_dropped),
    .read_error     (read_error),
    .write_error    (write_error),
    .slice_error    (slice_error),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort)
  );

  // ===== MEMORY ARBITER =====
  mte_arb u_arb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .run_active      (run_active),
    .mrd_valid       (mrd_valid),
    .mrd_hdr         (mrd_hdr),
    .mrd_addr        (read_addr),
    .mrd_len         (mrd_len),
    .mrd_tag         (mrd_tag),
    .mrd_gnt         (mrd_gnt),
    .mrd_gnt_tag     (mrd_gnt_tag),
    .mwr_valid       (mwr_valid),
    .mwr_addr        (write_addr),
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
    .sts_spilling    (sts_spilling),
    .spill_any       (spill_any),
    .root_valid      (root_request_valid),
    .root_addr       (root_request_addr),
    .root_len        (root_request_len),
    .root_grant      (root_grant),
    .root_beat_valid (root_beat_valid),
    .root_beat_word  (root_beat_word),
    .read_error      (read_error),
    .write_error     (write_error),
    .slice_error     (slice_error),
    .ar_idle         (ar_idle),
    .aw_idle         (aw_idle),
    .grants_off      (grants_off),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp)
  );

  // ===== ROOT FETCH AND BARRIER FEED =====
  mte_roots u_roots (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .run_start     (run_start),
    .run_active    (run_active),
    .marking_open  (marking_open),
    .root_base     (root_base),
    .root_count    (root_count),
    .request_valid (root_request_valid),
    .request_addr  (root_request_addr),
    .request_len   (root_request_len),
    .request_grant (root_grant),
    .beat_valid    (root_beat_valid),
    .beat_word     (root_beat_word),
    .head_valid    (root_head_valid),
    .head_mask     (root_head_mask),
    .head_word     (root_head_word),
    .head_take     (root_take),
    .done          (roots_done)
  );

  mte_barrier u_barrier (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .run_active   (run_active),
    .marking_open (marking_open),
    .feed_closed  (feed_closed),
    .heap_base    (heap_base),
    .heap_limit   (heap_limit),
    .bar_valid    (bar_valid),
    .bar_ready    (bar_ready),
    .bar_ref      (bar_ref),
    .root_valid   (root_head_valid),
    .root_mask    (root_head_mask),
    .root_word    (root_head_word),
    .root_take    (root_take),
    .lane_valid   (lane_valid),
    .lane_ref     (lane_ref),
    .lane_pop     (lane_pop),
    .lane_write   (lane_write),
    .lane_dropped (lane_dropped),
    .empty        (barrier_empty)
  );

  // ===== CROSSBAR =====
  mte_xbar u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .run_active   (run_active),
    .xo_valid     (xo_valid),
    .xo_ref       (reference),
    .xo_credit    (xo_credit),
    .lane_valid   (lane_valid),
    .lane_ref     (lane_ref),
    .lane_pop     (lane_pop),
    .bi_valid     (bi_valid),
    .bi_ref       (bi_ref),
    .bi_credit    (bi_credit),
    .queues_empty (queues_empty)
  );

  // ===== TERMINATION =====
  mte_term u_term (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run_start     (run_start),
    .run_active    (run_active),
    .marking_open  (marking_open),
    .drain         (drain),
    .roots_done    (roots_done),
    .barrier_empty (barrier_empty),
    .xo_valid      (xo_valid),
    .lane_write    (lane_write),
    .sts_tested    (sts_tested),
    .sts_idle      (sts_idle),
    .sts_drained   (sts_drained),
    .aw_idle       (aw_idle),
    .ctl_drain     (ctl_drain),
    .feed_closed   (feed_closed),
    .marking_end   (marking_end),
    .run_done      (run_done)
  );

  // ===== SLICES =====
  mte_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (3'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (slice_scan_out[0]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_drain      (ctl_drain),
    .sts_idle       (sts_idle[0]),
    .sts_drained    (sts_drained[0]),
    .sts_spilling   (sts_spilling[0]),
    .sts_spill_seen (sts_spill_seen[0]),
    .sts_error      (sts_error[0]),
    .sts_marked     (sts_marked[0]),
    .sts_tested     (sts_tested[0]),
    .sts_dropped    (sts_dropped[0]),
    .mrd_valid      (mrd_valid[0]),
    .mrd_hdr        (mrd_hdr[0]),
    .mrd_addr       (mrd_addr[0]),
    .mrd_len        (mrd_len[0]),
    .mrd_tag        (mrd_tag[0]),
    .mrd_gnt        (mrd_gnt[0]),
    .mrd_gnt_tag    (mrd_gnt_tag[0]),
    .mwr_valid      (mwr_valid[0]),
    .mwr_addr       (mwr_addr[0]),
    .mwr_data       (mwr_data[0]),
    .mwr_tag        (mwr_tag[0]),
    .mwr_gnt        (mwr_gnt[0]),
    .mwr_gnt_tag    (mwr_gnt_tag[0]),
    .mrs_valid      (mrs_valid[0]),
    .mrs_tag        (mrs_tag[0]),
    .mrs_data       (mrs_data[0]),
    .mrs_last       (mrs_last[0]),
    .mrs_err        (mrs_err[0]),
    .mwb_valid      (mwb_valid[0]),
    .mwb_tag        (mwb_tag[0]),
    .mwb_err        (mwb_err[0]),
    .xo_valid       (xo_valid[0]),
    .xo_ref         (xo_ref[0]),
    .xo_credit      (xo_credit[0]),
    .bi_valid       (bi_valid[0]),
    .bi_ref         ({bi_ref[0], 3'd0}),
    .bi_credit      (bi_credit[0])
  );

  mte_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (3'd1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (slice_scan_out[1]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_drain      (ctl_drain),
    .sts_idle       (sts_idle[1]),
    .sts_drained    (sts_drained[1]),
    .sts_spilling   (sts_spilling[1]),
    .sts_spill_seen (sts_spill_seen[1]),
    .sts_error      (sts_error[1]),
    .sts_marked     (sts_marked[1]),
    .sts_tested     (sts_tested[1]),
    .sts_dropped    (sts_dropped[1]),
    .mrd_valid      (mrd_valid[1]),
    .mrd_hdr        (mrd_hdr[1]),
    .mrd_addr       (mrd_addr[1]),
    .mrd_len        (mrd_len[1]),
    .mrd_tag        (mrd_tag[1]),
    .mrd_gnt        (mrd_gnt[1]),
    .mrd_gnt_tag    (mrd_gnt_tag[1]),
    .mwr_valid      (mwr_valid[1]),
    .mwr_addr       (mwr_addr[1]),
    .mwr_data       (mwr_data[1]),
    .mwr_tag        (mwr_tag[1]),
    .mwr_gnt        (mwr_gnt[1]),
    .mwr_gnt_tag    (mwr_gnt_tag[1]),
    .mrs_valid      (mrs_valid[1]),
    .mrs_tag        (mrs_tag[1]),
    .mrs_data       (mrs_data[1]),
    .mrs_last       (mrs_last[1]),
    .mrs_err        (mrs_err[1]),
    .mwb_valid      (mwb_valid[1]),
    .mwb_tag        (mwb_tag[1]),
    .mwb_err        (mwb_err[1]),
    .xo_valid       (xo_valid[1]),
    .xo_ref         (xo_ref[1]),
    .xo_credit      (xo_credit[1]),
    .bi_valid       (bi_valid[1]),
    .bi_ref         ({bi_ref[1], 3'd0}),
    .bi_credit      (bi_credit[1])
  );

  mte_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (3'd2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (slice_scan_out[2]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_drain      (ctl_drain),
    .sts_idle       (sts_idle[2]),
    .sts_drained    (sts_drained[2]),
    .sts_spilling   (sts_spilling[2]),
    .sts_spill_seen (sts_spill_seen[2]),
    .sts_error      (sts_error[2]),
    .sts_marked     (sts_marked[2]),
    .sts_tested     (sts_tested[2]),
    .sts_dropped    (sts_dropped[2]),
    .mrd_valid      (mrd_valid[2]),
    .mrd_hdr        (mrd_hdr[2]),
    .mrd_addr       (mrd_addr[2]),
    .mrd_len        (mrd_len[2]),
    .mrd_tag        (mrd_tag[2]),
    .mrd_gnt        (mrd_gnt[2]),
    .mrd_gnt_tag    (mrd_gnt_tag[2]),
    .mwr_valid      (mwr_valid[2]),
    .mwr_addr       (mwr_addr[2]),
    .mwr_data       (mwr_data[2]),
    .mwr_tag        (mwr_tag[2]),
    .mwr_gnt        (mwr_gnt[2]),
    .mwr_gnt_tag    (mwr_gnt_tag[2]),
    .mrs_valid      (mrs_valid[2]),
    .mrs_tag        (mrs_tag[2]),
    .mrs_data       (mrs_data[2]),
    .mrs_last       (mrs_last[2]),
    .mrs_err        (mrs_err[2]),
    .mwb_valid      (mwb_valid[2]),
    .mwb_tag        (mwb_tag[2]),
    .mwb_err        (mwb_err[2]),
    .xo_valid       (xo_valid[2]),
    .xo_ref         (xo_ref[2]),
    .xo_credit      (xo_credit[2]),
    .bi_valid       (bi_valid[2]),
    .bi_ref         ({bi_ref[2], 3'd0}),
    .bi_credit      (bi_credit[2])
  );

  mte_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (3'd3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (slice_scan_out[3]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_drain      (ctl_drain),
    .sts_idle       (sts_idle[3]),
    .sts_drained    (sts_drained[3]),
    .sts_spilling   (sts_spilling[3]),
    .sts_spill_seen (sts_spill_seen[3]),
    .sts_error      (sts_error[3]),
    .sts_marked     (sts_marked[3]),
    .sts_tested     (sts_tested[3]),
    .sts_dropped    (sts_dropped[3]),
    .mrd_valid      (mrd_valid[3]),
    .mrd_hdr        (mrd_hdr[3]),
    .mrd_addr       (mrd_addr[3]),
    .mrd_len        (mrd_len[3]),
    .mrd_tag        (mrd_tag[3]),
    .mrd_gnt        (mrd_gnt[3]),
    .mrd_gnt_tag    (mrd_gnt_tag[3]),
    .mwr_valid      (mwr_valid[3]),
    .mwr_addr       (mwr_addr[3]),
    .mwr_data       (mwr_data[3]),
    .mwr_tag        (mwr_tag[3]),
    .mwr_gnt        (mwr_gnt[3]),
    .mwr_gnt_tag    (mwr_gnt_tag[3]),
    .mrs_valid      (mrs_valid[3]),
    .mrs_tag        (mrs_tag[3]),
    .mrs_data       (mrs_data[3]),
    .mrs_last       (mrs_last[3]),
    .mrs_err        (mrs_err[3]),
    .mwb_valid      (mwb_valid[3]),
    .mwb_tag        (mwb_tag[3]),
    .mwb_err        (mwb_err[3]),
    .xo_valid       (xo_valid[3]),
    .xo_ref         (xo_ref[3]),
    .xo_credit      (xo_credit[3]),
    .bi_valid       (bi_valid[3]),
    .bi_ref         ({bi_ref[3], 3'd0}),
    .bi_credit      (bi_credit[3])
  );

  mte_slice u_slice4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (3'd4),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (slice_scan_out[4]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_drain      (ctl_drain),
    .sts_idle       (sts_idle[4]),
    .sts_drained    (sts_drained[4]),
    .sts_spilling   (sts_spilling[4]),
    .sts_spill_seen (sts_spill_seen[4]),
    .sts_error      (sts_error[4]),
    .sts_marked     (sts_marked[4]),
    .sts_tested     (sts_tested[4]),
    .sts_dropped    (sts_dropped[4]),
    .mrd_valid      (mrd_valid[4]),
    .mrd_hdr        (mrd_hdr[4]),
    .mrd_addr       (mrd_addr[4]),
    .mrd_len        (mrd_len[4]),
    .mrd_tag        (mrd_tag[4]),
    .mrd_gnt        (mrd_gnt[4]),
    .mrd_gnt_tag    (mrd_gnt_tag[4]),
    .mwr_valid      (mwr_valid[4]),
    .mwr_addr       (mwr_addr[4]),
    .mwr_data       (mwr_data[4]),
    .mwr_tag        (mwr_tag[4]),
    .mwr_gnt        (mwr_gnt[4]),
    .mwr_gnt_tag    (mwr_gnt_tag[4]),
    .mrs_valid      (mrs_valid[4]),
    .mrs_tag        (mrs_tag[4]),
    .mrs_data       (mrs_data[4]),
    .mrs_last       (mrs_last[4]),
    .mrs_err        (mrs_err[4]),
    .mwb_valid      (mwb_valid[4]),
    .mwb_tag        (mwb_tag[4]),
    .mwb_err        (mwb_err[4]),
    .xo_valid       (xo_valid[4]),
    .xo_ref         (xo_ref[4]),
    .xo_credit      (xo_credit[4]),
    .bi_valid       (bi_valid[4]),
    .bi_ref         ({bi_ref[4], 3'd0}),
    .bi_credit      (bi_credit[4])
  );

  mte_slice u_slice5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (3'd5),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (slice_scan_out[5]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_drain      (ctl_drain),
    .sts_idle       (sts_idle[5]),
    .sts_drained    (sts_drained[5]),
    .sts_spilling   (sts_spilling[5]),
    .sts_spill_seen (sts_spill_seen[5]),
    .sts_error      (sts_error[5]),
    .sts_marked     (sts_marked[5]),
    .sts_tested     (sts_tested[5]),
    .sts_dropped    (sts_dropped[5]),
    .mrd_valid      (mrd_valid[5]),
    .mrd_hdr        (mrd_hdr[5]),
    .mrd_addr       (mrd_addr[5]),
    .mrd_len        (mrd_len[5]),
    .mrd_tag        (mrd_tag[5]),
    .mrd_gnt        (mrd_gnt[5]),
    .mrd_gnt_tag    (mrd_gnt_tag[5]),
    .mwr_valid      (mwr_valid[5]),
    .mwr_addr       (mwr_addr[5]),
    .mwr_data       (mwr_data[5]),
    .mwr_tag        (mwr_tag[5]),
    .mwr_gnt        (mwr_gnt[5]),
    .mwr_gnt_tag    (mwr_gnt_tag[5]),
    .mrs_valid      (mrs_valid[5]),
    .mrs_tag        (mrs_tag[5]),
    .mrs_data       (mrs_data[5]),
    .mrs_last       (mrs_last[5]),
    .mrs_err        (mrs_err[5]),
    .mwb_valid      (mwb_valid[5]),
    .mwb_tag        (mwb_tag[5]),
    .mwb_err        (mwb_err[5]),
    .xo_valid       (xo_valid[5]),
    .xo_ref         (xo_ref[5]),
    .xo_credit      (xo_credit[5]),
    .bi_valid       (bi_valid[5]),
    .bi_ref         ({bi_ref[5], 3'd0}),
    .bi_credit      (bi_credit[5])
  );

  mte_slice u_slice6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (3'd6),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (slice_scan_out[6]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_drain      (ctl_drain),
    .sts_idle       (sts_idle[6]),
    .sts_drained    (sts_drained[6]),
    .sts_spilling   (sts_spilling[6]),
    .sts_spill_seen (sts_spill_seen[6]),
    .sts_error      (sts_error[6]),
    .sts_marked     (sts_marked[6]),
    .sts_tested     (sts_tested[6]),
    .sts_dropped    (sts_dropped[6]),
    .mrd_valid      (mrd_valid[6]),
    .mrd_hdr        (mrd_hdr[6]),
    .mrd_addr       (mrd_addr[6]),
    .mrd_len        (mrd_len[6]),
    .mrd_tag        (mrd_tag[6]),
    .mrd_gnt        (mrd_gnt[6]),
    .mrd_gnt_tag    (mrd_gnt_tag[6]),
    .mwr_valid      (mwr_valid[6]),
    .mwr_addr       (mwr_addr[6]),
    .mwr_data       (mwr_data[6]),
    .mwr_tag        (mwr_tag[6]),
    .mwr_gnt        (mwr_gnt[6]),
    .mwr_gnt_tag    (mwr_gnt_tag[6]),
    .mrs_valid      (mrs_valid[6]),
    .mrs_tag        (mrs_tag[6]),
    .mrs_data       (mrs_data[6]),
    .mrs_last       (mrs_last[6]),
    .mrs_err        (mrs_err[6]),
    .mwb_valid      (mwb_valid[6]),
    .mwb_tag        (mwb_tag[6]),
    .mwb_err        (mwb_err[6]),
    .xo_valid       (xo_valid[6]),
    .xo_ref         (xo_ref[6]),
    .xo_credit      (xo_credit[6]),
    .bi_valid       (bi_valid[6]),
    .bi_ref         ({bi_ref[6], 3'd0}),
    .bi_credit      (bi_credit[6])
  );

  mte_slice u_slice7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slice_id       (3'd7),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       (slice_scan_out[7]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_drain      (ctl_drain),
    .sts_idle       (sts_idle[7]),
    .sts_drained    (sts_drained[7]),
    .sts_spilling   (sts_spilling[7]),
    .sts_spill_seen (sts_spill_seen[7]),
    .sts_error      (sts_error[7]),
    .sts_marked     (sts_marked[7]),
    .sts_tested     (sts_tested[7]),
    .sts_dropped    (sts_dropped[7]),
    .mrd_valid      (mrd_valid[7]),
    .mrd_hdr        (mrd_hdr[7]),
    .mrd_addr       (mrd_addr[7]),
    .mrd_len        (mrd_len[7]),
    .mrd_tag        (mrd_tag[7]),
    .mrd_gnt        (mrd_gnt[7]),
    .mrd_gnt_tag    (mrd_gnt_tag[7]),
    .mwr_valid      (mwr_valid[7]),
    .mwr_addr       (mwr_addr[7]),
    .mwr_data       (mwr_data[7]),
    .mwr_tag        (mwr_tag[7]),
    .mwr_gnt        (mwr_gnt[7]),
    .mwr_gnt_tag    (mwr_gnt_tag[7]),
    .mrs_valid      (mrs_valid[7]),
    .mrs_tag        (mrs_tag[7]),
    .mrs_data       (mrs_data[7]),
    .mrs_last       (mrs_last[7]),
    .mrs_err        (mrs_err[7]),
    .mwb_valid      (mwb_valid[7]),
    .mwb_tag        (mwb_tag[7]),
    .mwb_err        (mwb_err[7]),
    .xo_valid       (xo_valid[7]),
    .xo_ref         (xo_ref[7]),
    .xo_credit      (xo_credit[7]),
    .bi_valid       (bi_valid[7]),
    .bi_ref         ({bi_ref[7], 3'd0}),
    .bi_credit      (bi_credit[7])
  );

endmodule
