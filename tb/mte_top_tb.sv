`timescale 1ns / 1ps

module mte_top_tb;
  import mte_tb_pkg::*;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;
  localparam int IMAGE_DEPTH = 65536;
  localparam int LINE_DEPTH = 8192;
  localparam int BEAT_DEPTH = 1024;

  // CLOCKS AND RESETS
  // pclk runs 0.3% off 10 ns so that its phase to clk drifts over a run.
  real         clk_period = 1.0;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [63:0] cycle = 0;
  longint      watchdog_cycles = 200000;

  // Every delay is a constant, which keeps the simulator's scheduling lean: a
  // half period other than 0.5 ns is built from fixed steps down to 1 ps.
  initial begin
    int half_ps;
    if ($value$plusargs("period_ns=%f", clk_period)) $display("clk period %0.3f ns", clk_period);
    half_ps = int'(clk_period * 500.0);
    if (half_ps == 500) begin
      forever #0.5 clk = ~clk;
    end else begin
      forever begin
        repeat (half_ps / 500) #0.5;
        repeat ((half_ps % 500) / 100) #0.1;
        repeat ((half_ps % 100) / 10) #0.01;
        repeat (half_ps % 10) #0.001;
        clk = ~clk;
      end
    end
  end

  initial begin
    #3.7;
    forever #5.015 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 64'(watchdog_cycles)) bench_fail($sformatf("watchdog: run still going after %0d cycles", cycle));
  end

  // DESIGN
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;
  logic         psel, penable, pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [2:0]   pprot;
  logic [31:0]  prdata;
  logic         pready, pslverr, irq;
  logic         m_axi_arvalid, m_axi_arready;
  logic [8:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid, m_axi_rready;
  logic [8:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_awvalid, m_axi_awready;
  logic [8:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic         m_axi_wvalid, m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid, m_axi_bready;
  logic [8:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         bar_valid, bar_ready;
  logic [191:0] bar_ref;

  mte_top dut (
    .clk,
    .rst_n,
    .pclk,
    .presetn,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out,
    .psel,
    .penable,
    .pwrite,
    .paddr,
    .pwdata,
    .pstrb,
    .pprot,
    .prdata,
    .pready,
    .pslverr,
    .irq,
    .m_axi_arvalid,
    .m_axi_arready,
    .m_axi_arid,
    .m_axi_araddr,
    .m_axi_arlen,
    .m_axi_rvalid,
    .m_axi_rready,
    .m_axi_rid,
    .m_axi_rdata,
    .m_axi_rresp,
    .m_axi_rlast,
    .m_axi_awvalid,
    .m_axi_awready,
    .m_axi_awid,
    .m_axi_awaddr,
    .m_axi_wvalid,
    .m_axi_wready,
    .m_axi_wdata,
    .m_axi_wstrb,
    .m_axi_wlast,
    .m_axi_bvalid,
    .m_axi_bready,
    .m_axi_bid,
    .m_axi_bresp,
    .bar_valid,
    .bar_ready,
    .bar_ref
  );

  // BENCH MODELS
  logic [47:0] check_bitmap_base = '0;
  logic [47:0] check_bitmap_end = '0;
  logic [47:0] check_spill_base = '0;
  logic [31:0] check_spill_size = '0;
  logic        quiet = 1'b0;
  logic        barrier_closed = 1'b0;

  // rst_n as the clk-domain models sample it: a pulse that starts and ends
  // between two clk edges reads low at the next edge, as the design's reset
  // synchronizer catches it by its asynchronous clear. A longer pulse reads
  // as rst_n itself.
  logic        rst_n_fell = 1'b0;
  logic        model_rst_n;

  always @(negedge rst_n) rst_n_fell = 1'b1;
  always @(posedge clk) rst_n_fell <= 1'b0;
  assign model_rst_n = rst_n && !rst_n_fell;

  mte_top_tb_memory memory (
    .clk,
    .rst_n   (model_rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp)
  );

  mte_top_tb_axi_checker axi_check (
    .clk,
    .rst_n       (model_rst_n),
    .arvalid     (m_axi_arvalid),
    .arready     (m_axi_arready),
    .arid        (m_axi_arid),
    .araddr      (m_axi_araddr),
    .arlen       (m_axi_arlen),
    .rvalid      (m_axi_rvalid),
    .rready      (m_axi_rready),
    .rid         (m_axi_rid),
    .rlast       (m_axi_rlast),
    .awvalid     (m_axi_awvalid),
    .awready     (m_axi_awready),
    .awid        (m_axi_awid),
    .awaddr      (m_axi_awaddr),
    .wvalid      (m_axi_wvalid),
    .wready      (m_axi_wready),
    .wdata       (m_axi_wdata),
    .wstrb       (m_axi_wstrb),
    .wlast       (m_axi_wlast),
    .bvalid      (m_axi_bvalid),
    .bready      (m_axi_bready),
    .bid         (m_axi_bid),
    .bar_ready,
    .bitmap_base (check_bitmap_base),
    .bitmap_end  (check_bitmap_end),
    .spill_base  (check_spill_base),
    .spill_size  (check_spill_size),
    .quiet
  );

  mte_top_tb_barrier barrier (
    .clk,
    .bar_valid,
    .bar_ready,
    .bar_ref,
    .closed (barrier_closed)
  );

  mte_top_tb_apb apb (
    .pclk,
    .presetn,
    .psel,
    .penable,
    .pwrite,
    .paddr,
    .pwdata,
    .pstrb,
    .pprot,
    .prdata,
    .pready,
    .pslverr
  );

  // PORT CHECKS
  bit reset_done = 0;

  // Gate-level runs start every flop in some state, and the slices' RTL
  // checks its invariants from the first edge at which its registered reset
  // reads 1, which can be before the power-up reset has reached it. The
  // design's assertions are checked once that reset has reached every flop.
  initial begin
    $assertoff;
    wait (reset_done);
    $asserton;
  end
  bit irq_must_be_low = 0;

  always @(posedge clk) begin
    if (reset_done && scan_out !== 17'h0) bench_fail($sformatf("scan_out 0x%05h while scan_en is 0", scan_out));
  end

  always @(posedge pclk) begin
    if (irq_must_be_low && presetn && irq !== 1'b0) bench_fail("irq high with IRQ_EN 0");
  end

  // CASE DATA
  logic [63:0]  cfg [0:31];
  logic [111:0] image [0:IMAGE_DEPTH-1];
  logic [179:0] expected_words [0:LINE_DEPTH-1];
  logic [207:0] beat_words [0:BEAT_DEPTH-1];
  logic [127:0] expected_line [logic [47:0]];
  bit           single_fill [logic [47:0]];

  string       case_name;
  logic [47:0] heap_base, heap_limit, bitmap_base, type_base, root_base, spill_base;
  logic [31:0] root_count, spill_size, ctx_limit;
  int unsigned expected_marked, expected_dropped;
  int          image_count, line_count, beat_count, pre_start_count, bitmap_line_count;
  int unsigned case_read_latency, case_write_latency;
  logic [47:0] type_once_low = '0;
  logic [47:0] type_once_high = '0;
  logic [47:0] progress_first = '0;
  logic [47:0] progress_low = '0;
  logic [47:0] progress_high = '0;

  // run state
  bit          run_irq_en = 0;
  longint      run_start_cycle = 0;
  longint      done_seen_cycle = 0;
  longint      last_busy_cycle = 0;
  logic [31:0] status_seen = '0;
  logic [31:0] final_status = '0;
  logic [31:0] read_marked, read_dropped, read_cycles;

  function automatic string hex48(logic [47:0] value);
    return $sformatf("0x%012h", value);
  endfunction

  task automatic serve_load_case(input string name);
    logic [47:0] address;
    case_name = name;
    for (int i = 0; i < 32; i++) cfg[i] = '0;
    $readmemh({"tests/cases/", name, ".cfg"}, cfg);
    heap_base = cfg[0][47:0];
    heap_limit = cfg[1][47:0];
    bitmap_base = cfg[2][47:0];
    type_base = cfg[3][47:0];
    root_base = cfg[4][47:0];
    root_count = cfg[5][31:0];
    spill_base = cfg[6][47:0];
    spill_size = cfg[7][31:0];
    ctx_limit = cfg[8][31:0];
    expected_marked = cfg[9][31:0];
    expected_dropped = cfg[10][31:0];
    image_count = int'(cfg[11]);
    line_count = int'(cfg[12]);
    beat_count = int'(cfg[13]);
    pre_start_count = int'(cfg[14]);
    case_read_latency = (cfg[15] == 0) ? 200 : int'(cfg[15]);
    case_write_latency = (cfg[16] == 0) ? 200 : int'(cfg[16]);
    bitmap_line_count = int'(cfg[18]);
    type_once_low = cfg[19][47:0];
    type_once_high = cfg[20][47:0];
    progress_first = cfg[21][47:0];
    progress_low = cfg[22][47:0];
    progress_high = cfg[23][47:0];
    if (heap_limit <= heap_base || bitmap_line_count == 0)
      bench_fail($sformatf("case %s: configuration file missing or empty", name));
    if (image_count > IMAGE_DEPTH || line_count > LINE_DEPTH || beat_count > BEAT_DEPTH)
      bench_fail($sformatf("case %s does not fit the bench's arrays", name));
    if (image_count > 0) $readmemh({"tests/cases/", name, ".img"}, image);
    if (line_count > 0) $readmemh({"tests/cases/", name, ".exp"}, expected_words);
    if (beat_count > 0) $readmemh({"tests/cases/", name, ".bar"}, beat_words);

    memory.clear();
    for (int i = 0; i < image_count; i++) memory.write_word(image[i][111:64], image[i][63:0]);
    expected_line.delete();
    single_fill.delete();
    for (int i = 0; i < line_count; i++) begin
      address = expected_words[i][175:128];
      expected_line[address] = expected_words[i][127:0];
      if (expected_words[i][176]) single_fill[address] = 1;
    end
    memory.read_latency = case_read_latency;
    memory.write_latency = case_write_latency;
    check_bitmap_base = {bitmap_base[47:4], 4'h0};
    check_bitmap_end = {bitmap_base[47:4], 4'h0} + 48'(16 * bitmap_line_count);
    check_spill_base = {spill_base[47:4], 4'h0};
    check_spill_size = {spill_size[31:4], 4'h0};
    axi_check.set_layout(heap_base, heap_limit, type_base, root_base, root_count, type_once_low, type_once_high,
                         progress_first, progress_low, progress_high);
    $display("CASE %s: %0d words, %0d objects expected marked, %0d dropped, %0d barrier beats",
             name, image_count, expected_marked, expected_dropped, beat_count);
  endtask

  task automatic serve_clear_bitmap();
    for (int i = 0; i < bitmap_line_count; i++) memory.write_line(check_bitmap_base + 48'(16 * i), '0);
  endtask

  task automatic serve_program_case(input int ctx_override = 0, input bit read_back = 0);
    logic [31:0] values [CONFIG_COUNT];
    values = '{heap_base[31:0], {16'h0, heap_base[47:32]}, heap_limit[31:0], {16'h0, heap_limit[47:32]},
               bitmap_base[31:0], {16'h0, bitmap_base[47:32]}, type_base[31:0], {16'h0, type_base[47:32]},
               root_base[31:0], {16'h0, root_base[47:32]}, root_count, spill_base[31:0],
               {16'h0, spill_base[47:32]}, spill_size, (ctx_override != 0) ? 32'(ctx_override) : ctx_limit};
    for (int i = 0; i < CONFIG_COUNT; i++) apb.write(CONFIG_ADDRESS[i], values[i]);
    if (read_back) begin
      for (int i = 0; i < CONFIG_COUNT; i++)
        apb.expect_value(CONFIG_ADDRESS[i], values[i] & CONFIG_MASK[i], "configuration read-back");
    end
  endtask

  task automatic serve_expect_config(input string what, input int ctx_override = 0);
    logic [31:0] values [CONFIG_COUNT];
    values = '{heap_base[31:0], {16'h0, heap_base[47:32]}, heap_limit[31:0], {16'h0, heap_limit[47:32]},
               bitmap_base[31:0], {16'h0, bitmap_base[47:32]}, type_base[31:0], {16'h0, type_base[47:32]},
               root_base[31:0], {16'h0, root_base[47:32]}, root_count, spill_base[31:0],
               {16'h0, spill_base[47:32]}, spill_size, (ctx_override != 0) ? 32'(ctx_override) : ctx_limit};
    for (int i = 0; i < CONFIG_COUNT; i++) apb.expect_value(CONFIG_ADDRESS[i], values[i] & CONFIG_MASK[i], what);
  endtask

  task automatic serve_expect_reset_values(input string what);
    apb.expect_value(CTRL, 32'h0, what);
    apb.expect_value(STATUS, 32'h0, what);
    for (int i = 0; i < CONFIG_COUNT; i++)
      apb.expect_value(CONFIG_ADDRESS[i], (CONFIG_ADDRESS[i] == CTX_LIMIT) ? 32'd16 : 32'h0, what);
    apb.expect_value(MARKED, 32'h0, what);
    apb.expect_value(CYCLES, 32'h0, what);
    apb.expect_value(DROPPED, 32'h0, what);
  endtask

  task automatic serve_offer_beats(input int first, input int count);
    for (int i = first; i < first + count; i++) barrier.push(beat_words[i][207:192], beat_words[i][191:0]);
  endtask

  task automatic serve_wait_barrier_taken(input longint limit);
    longint start;
    start = cycle;
    while (barrier.pending() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) bench_fail($sformatf("%0d barrier beats not taken after %0d cycles", barrier.pending(), limit));
    end
  endtask

  // RUN CONTROL
  task automatic serve_start_run(input bit drain, input bit irq_en);
    axi_check.new_run();
    quiet = 1'b0;
    barrier_closed = 1'b0;
    status_seen = '0;
    run_irq_en = irq_en;
    irq_must_be_low = 0;
    run_start_cycle = cycle;
    apb.write(CTRL, CTRL_START | (drain ? CTRL_DRAIN : 32'h0) | (irq_en ? CTRL_IRQ_EN : 32'h0));
    if (!irq_en) begin
      serve_expect_irq(1'b0, "after START with IRQ_EN 0");
      irq_must_be_low = 1;
    end
  endtask

  // Poll STATUS until DONE or ERROR; irq must not be high before either is set.
  task automatic serve_wait_end(input longint limit, input int poll_gap = 8);
    logic [31:0] status;
    logic        irq_before;
    longint      start;
    longint      read_start;
    int          polls;
    polls = 0;
    start = cycle;
    last_busy_cycle = run_start_cycle;
    forever begin
      irq_before = irq;
      read_start = cycle;
      apb.read(STATUS, status);
      status_seen |= status;
      if ((status & (STATUS_DONE | STATUS_ERROR)) != 0) break;
      last_busy_cycle = read_start;
      // the first poll may still see the last run's irq on its way down
      if (irq_before === 1'b1 && polls > 0) bench_fail($sformatf("irq high while STATUS reads 0x%03h", status));
      polls++;
      if (cycle - start > limit)
        bench_fail($sformatf("watchdog: case %s not done after %0d cycles (STATUS 0x%03h)", case_name, limit, status));
      repeat (poll_gap) @(posedge pclk);
    end
    done_seen_cycle = cycle;
    barrier_closed = 1'b1;

    // BUSY stays until no AR or AW is outstanding
    while ((status & STATUS_BUSY) != 0) begin
      apb.read(STATUS, status);
      status_seen |= status;
      if (cycle - done_seen_cycle > 100000) bench_fail("BUSY still set 100000 cycles after the run ended");
    end
    if (memory.outstanding() != 0)
      bench_fail($sformatf("BUSY clear with %0d AXI transactions outstanding", memory.outstanding()));
    quiet = 1'b1;
    final_status = status;
    if (run_irq_en) serve_expect_irq(1'b1, "after the run ended");
  endtask

  task automatic serve_expect_irq(input logic level, input string what);
    int waited;
    waited = 0;
    while (irq !== level) begin
      @(posedge pclk);
      waited++;
      if (waited > 12) bench_fail($sformatf("irq not %b %s", level, what));
    end
  endtask

  task automatic serve_clear_done();
    logic [31:0] status;
    apb.write(STATUS, STATUS_DONE);
    apb.read(STATUS, status);
    if ((status & STATUS_DONE) != 0) bench_fail("DONE still set after writing 1 to it");
    serve_expect_irq(1'b0, "after DONE was cleared");
  endtask

  function automatic void describe_line(logic [47:0] address, logic [127:0] got, logic [127:0] want);
    logic [47:0] first_word;
    first_word = {heap_base[47:13], 13'h0} + 48'(64 * ((address - check_bitmap_base) >> 4) * 16);
    $display("  bitmap line %s (heap %s): read %032h expected %032h", hex48(address), hex48(first_word), got, want);
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (want[bit_index] && !got[bit_index])
        $display("    object %s not marked", hex48(first_word + 48'(8 * bit_index)));
      if (!want[bit_index] && got[bit_index])
        $display("    word %s marked but unreachable", hex48(first_word + 48'(8 * bit_index)));
    end
  endfunction

  // After DONE: STATUS, counters, the bitmap in memory and the fills per line.
  task automatic serve_check_results(input bit clear = 1);
    logic [31:0]  status;
    logic [47:0]  address;
    logic [127:0] got, want;
    int           wrong_lines;
    longint       upper, lower;

    apb.read(STATUS, status);
    if ((status & (STATUS_DONE | STATUS_ERROR | STATUS_READ_ERROR | STATUS_WRITE_ERROR | STATUS_OVERFLOW | STATUS_BUSY))
        != STATUS_DONE)
      bench_fail($sformatf("case %s: STATUS 0x%03h after the run, expected DONE alone", case_name, status));
    if ((status & (STATUS_SPILL_ACTIVE | STATUS_SPILL_SEEN)) != 0 || (status & ~STATUS_DEFINED) != 0)
      bench_fail($sformatf("case %s: STATUS 0x%08h has spill or undefined bits after the run", case_name, status));
    if ((status_seen & STATUS_SPILL_SEEN) != 0) bench_fail("STATUS.SPILL_SEEN read 1 in revision a0");

    apb.read(MARKED, read_marked);
    apb.read(DROPPED, read_dropped);
    apb.read(CYCLES, read_cycles);
    $display("RUN %s: MARKED %0d DROPPED %0d CYCLES %0d; AR %0d AW %0d spill writes %0d reads %0d",
             case_name, read_marked, read_dropped, read_cycles, axi_check.ar_count, axi_check.aw_count,
             axi_check.spill_writes, axi_check.spill_reads);
    if (read_marked != expected_marked)
      bench_fail($sformatf("case %s: MARKED %0d, the model marks %0d", case_name, read_marked, expected_marked));
    if (read_dropped != expected_dropped)
      bench_fail($sformatf("case %s: DROPPED %0d, the model drops %0d", case_name, read_dropped, expected_dropped));

    // START takes effect after the APB write; DONE is set before the read that saw it
    upper = done_seen_cycle - run_start_cycle;
    lower = last_busy_cycle - run_start_cycle - 60;
    if (longint'(read_cycles) > upper || longint'(read_cycles) < lower)
      bench_fail($sformatf("case %s: CYCLES %0d outside the %0d to %0d cycles the bench saw", case_name,
                           read_cycles, lower, upper));

    wrong_lines = 0;
    for (int i = 0; i < bitmap_line_count; i++) begin
      address = check_bitmap_base + 48'(16 * i);
      got = memory.read_line(address);
      want = '0;
      if (expected_line.exists(address)) want = expected_line[address];
      if (got !== want) begin
        wrong_lines++;
        if (wrong_lines <= 4) describe_line(address, got, want);
      end
    end
    if (wrong_lines > 0)
      bench_fail($sformatf("case %s: %0d bitmap lines differ from the model", case_name, wrong_lines));

    // each slice reads a type beat of the window once: no type of the case
    // evicts another there, and a lookup next to a fill is parsed again
    if (axi_check.type_reads_repeated() > 0)
      bench_fail($sformatf("case %s: %0d type beats read more than once by one slice", case_name,
                           axi_check.type_reads_repeated()));

    // round robin at a bank: the marked chain went on while other sources
    // kept its bank busy
    if (progress_first != 0 && !(axi_check.progress_first_cycle != 0
                                 && axi_check.progress_first_cycle < axi_check.progress_last_cycle))
      bench_fail($sformatf("case %s: header read at %s at cycle %0d, not before the last read of the flood at %0d",
                           case_name, hex48(progress_first), axi_check.progress_first_cycle,
                           axi_check.progress_last_cycle));

    // one fill for a line whose cache index no other line of the run uses,
    // or that one reference alone tests (DR-1)
    foreach (single_fill[line_address]) begin
      if (axi_check.fill_count(line_address) > 1)
        bench_fail($sformatf("case %s: bitmap line %s filled %0d times", case_name, hex48(line_address),
                             axi_check.fill_count(line_address)));
    end
    if (clear) serve_clear_done();
  endtask


  // COMMAND SERVER
  // The steps above run in this one process, so that the simulator builds
  // each of them once rather than at every call in the tests below.
  typedef enum int {
    LOAD_CASE, CLEAR_BITMAP, PROGRAM_CASE, EXPECT_CONFIG, EXPECT_RESET_VALUES, OFFER_BEATS,
    WAIT_BARRIER_TAKEN, START_RUN, WAIT_END, EXPECT_IRQ, CLEAR_DONE, CHECK_RESULTS
  } command_t;

  command_t command_kind;
  bit       command_pending = 0;
  string    command_text = "";
  longint   command_first = 0;
  longint   command_second = 0;

  initial begin
    forever begin
      wait (command_pending);
      case (command_kind)
        LOAD_CASE:           serve_load_case(command_text);
        CLEAR_BITMAP:        serve_clear_bitmap();
        PROGRAM_CASE:        serve_program_case(int'(command_first), command_second[0]);
        EXPECT_CONFIG:       serve_expect_config(command_text, int'(command_first));
        EXPECT_RESET_VALUES: serve_expect_reset_values(command_text);
        OFFER_BEATS:         serve_offer_beats(int'(command_first), int'(command_second));
        WAIT_BARRIER_TAKEN:  serve_wait_barrier_taken(command_first);
        START_RUN:           serve_start_run(command_first[0], command_second[0]);
        WAIT_END:            serve_wait_end(command_first, int'(command_second));
        EXPECT_IRQ:          serve_expect_irq(command_first[0], command_text);
        CLEAR_DONE:          serve_clear_done();
        CHECK_RESULTS:       serve_check_results(command_first[0]);
        default:             bench_fail("unknown bench command");
      endcase
      command_pending = 0;
    end
  end

  task automatic command(input command_t kind, input string text = "", input longint first = 0,
                         input longint second = 0);
    command_kind = kind;
    command_text = text;
    command_first = first;
    command_second = second;
    command_pending = 1;
    wait (!command_pending);
  endtask

  task automatic load_case(input string name);
    command(LOAD_CASE, name);
  endtask

  task automatic clear_bitmap();
    command(CLEAR_BITMAP);
  endtask

  task automatic program_case(input int ctx_override = 0, input bit read_back = 0);
    command(PROGRAM_CASE, "", longint'(ctx_override), longint'(read_back));
  endtask

  task automatic expect_config(input string what, input int ctx_override = 0);
    command(EXPECT_CONFIG, what, longint'(ctx_override));
  endtask

  task automatic expect_reset_values(input string what);
    command(EXPECT_RESET_VALUES, what);
  endtask

  task automatic offer_beats(input int first, input int count);
    command(OFFER_BEATS, "", longint'(first), longint'(count));
  endtask

  task automatic wait_barrier_taken(input longint limit);
    command(WAIT_BARRIER_TAKEN, "", limit);
  endtask

  task automatic start_run(input bit drain, input bit irq_en);
    command(START_RUN, "", longint'(drain), longint'(irq_en));
  endtask

  task automatic wait_end(input longint limit, input int poll_gap = 8);
    command(WAIT_END, "", limit, longint'(poll_gap));
  endtask

  task automatic expect_irq(input logic level, input string what);
    command(EXPECT_IRQ, what, longint'(level));
  endtask

  task automatic clear_done();
    command(CLEAR_DONE);
  endtask

  task automatic check_results(input bit clear = 1);
    command(CHECK_RESULTS, "", longint'(clear));
  endtask

  task automatic run_case(input string name, input int ctx_override = 0, input int poll_gap = 8);
    load_case(name);
    program_case(ctx_override);
    clear_bitmap();
    if (pre_start_count > 0) begin
      offer_beats(0, pre_start_count);
      repeat (300) @(posedge clk);
    end
    start_run(beat_count == 0, 1'b1);
    if (beat_count > 0) begin
      offer_beats(pre_start_count, beat_count - pre_start_count);
      wait_barrier_taken(200000);
      apb.write(CTRL, CTRL_DRAIN | CTRL_IRQ_EN);
    end
    wait_end(400000, poll_gap);
    check_results();
  endtask

  task automatic reset_core(input int hold);
    rst_n = 1'b0;
    quiet = 1'b1;
    repeat (hold) @(posedge clk);
    if (hold >= 8) barrier_closed = 1'b1;
  endtask

  task automatic wait_traffic(input int after);
    longint start;
    start = cycle;
    repeat (after) @(posedge clk);
    while (memory.outstanding() == 0) begin
      @(posedge clk);
      if (cycle - start > 64'(after) + 20000) bench_fail("no memory traffic to reset in");
    end
  endtask

  // POWER-UP: both resets, then an access in the first pclk cycle after release
  task automatic power_up();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (30) @(posedge clk);
    repeat (3) @(posedge pclk);
    reset_done = 1;
    barrier_closed = 1'b1;
    quiet = 1'b1;
    #1.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb.expect_value(CTX_LIMIT, 32'd16, "first access after power-up");
  endtask

  // TESTS
  task automatic test_workload(input string name, input int contexts, input string figure);
    watchdog_cycles = 600000;
    run_case(name, contexts, 16);
    $display("FIGURE %s %0.2f", figure, real'(read_cycles) / real'(read_marked));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unlisted [4] = '{12'h00C, 12'h03C, 12'h05C, 12'hFFC};
    logic [31:0] limits_refused [5] = '{32'd0, 32'd7, 32'd17, 32'd24, 32'hFFFF_FFFF};

    watchdog_cycles = 300000;
    expect_reset_values("reset value");
    foreach (unlisted[i]) apb.expect_value(unlisted[i], 32'h0, "unlisted address");
    foreach (unlisted[i]) apb.write(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i]) apb.expect_value(unlisted[i], 32'h0, "unlisted address after a write");
    apb.expect_value(SPILL_SIZE, 32'h0, "SPILL_SIZE after writes of unlisted addresses");
    apb.expect_value(ROOT_COUNT, 32'h0, "ROOT_COUNT after writes of unlisted addresses");

    // a run with the reset configuration: no roots, nothing to read
    heap_base = '0;
    case_name = "empty";
    check_bitmap_base = '0;
    check_bitmap_end = '0;
    check_spill_base = '0;
    check_spill_size = '0;
    expected_line.delete();
    single_fill.delete();
    bitmap_line_count = 0;
    expected_marked = 0;
    expected_dropped = 0;
    start_run(1'b1, 1'b1);
    wait_end(20000);
    check_results();
    if (axi_check.ar_count != 0 || axi_check.aw_count != 0)
      bench_fail($sformatf("a run with ROOT_COUNT 0 made %0d reads and %0d writes", axi_check.ar_count, axi_check.aw_count));

    // field widths
    for (int i = 0; i < CONFIG_COUNT - 1; i++) apb.write(CONFIG_ADDRESS[i], 32'hFFFF_FFFF);
    for (int i = 0; i < CONFIG_COUNT - 1; i++) apb.expect_value(CONFIG_ADDRESS[i], CONFIG_MASK[i], "all ones written");

    // byte strobes
    apb.write(ROOT_COUNT, 32'h1122_3344);
    apb.write(ROOT_COUNT, 32'hAABB_CCDD, OKAY, 4'b0010);
    apb.expect_value(ROOT_COUNT, 32'h1122_CC44, "strobe 0010");
    apb.write(ROOT_COUNT, 32'h5566_7788, OKAY, 4'b1001);
    apb.expect_value(ROOT_COUNT, 32'h5522_CC88, "strobe 1001");
    apb.write(ROOT_COUNT, 32'h0, OKAY, 4'b0000);
    apb.expect_value(ROOT_COUNT, 32'h5522_CC88, "strobe 0000");
    apb.write(ROOT_COUNT, 32'h0);

    // CTX_LIMIT range (DR-9)
    foreach (limits_refused[i]) begin
      apb.write(CTX_LIMIT, limits_refused[i], ERROR);
      apb.expect_value(CTX_LIMIT, 32'd16, "CTX_LIMIT after a refused write");
    end
    apb.write(CTX_LIMIT, 32'd8);
    apb.expect_value(CTX_LIMIT, 32'd8, "CTX_LIMIT 8");
    apb.write(CTX_LIMIT, 32'd16);
    apb.expect_value(CTX_LIMIT, 32'd16, "CTX_LIMIT 16");

    // second run with another TYPE_BASE (DR-6); DONE left set for the next
    // START. Read latencies vary by a few cycles, so that header beats also
    // arrive while a type entry is written into the cache.
    memory.read_jitter = 7;
    run_case("typebase_a");
    load_case("typebase_b");
    program_case(0, 1'b1);
    clear_bitmap();
    start_run(1'b1, 1'b1);
    wait_end(100000);
    check_results(0);
    memory.read_jitter = 0;

    // START and configuration while busy (DR-7, DR-9); IRQ_EN 0 for the run
    load_case("errors");
    program_case();
    clear_bitmap();
    start_run(1'b0, 1'b0);
    repeat (300) @(posedge clk);
    apb.read(STATUS, data);
    if ((data & (STATUS_BUSY | STATUS_DONE)) != STATUS_BUSY)
      bench_fail($sformatf("STATUS 0x%03h while busy: START must clear DONE and set BUSY", data));
    apb.write(CTRL, CTRL_START | CTRL_DRAIN | CTRL_ABORT | CTRL_IRQ_EN, ERROR);
    apb.expect_value(CTRL, 32'h0, "CTRL after START while busy");
    for (int i = 0; i < CONFIG_COUNT; i++) apb.write(CONFIG_ADDRESS[i], 32'h0000_2000 ^ CONFIG_MASK[i], ERROR);
    apb.write(CTX_LIMIT, 32'd8, ERROR);
    expect_config("configuration after writes while busy");
    apb.read(MARKED, data);
    if (data > expected_marked) bench_fail($sformatf("MARKED %0d during the run exceeds %0d", data, expected_marked));
    repeat (500) @(posedge clk);
    apb.read(STATUS, data);
    if ((data & (STATUS_BUSY | STATUS_DONE | STATUS_ERROR)) != STATUS_BUSY)
      bench_fail($sformatf("STATUS 0x%03h: the run without DRAIN ended", data));
    apb.write(CTRL, CTRL_DRAIN);
    wait_end(100000);
    check_results(0);

    // IRQ follows DONE once enabled; writing 0 to STATUS clears nothing
    apb.write(STATUS, 32'h0);
    apb.read(STATUS, data);
    if ((data & STATUS_DONE) == 0) bench_fail("writing 0 to STATUS cleared DONE");
    irq_must_be_low = 0;
    apb.write(CTRL, CTRL_IRQ_EN);
    expect_irq(1'b1, "after IRQ_EN was set with DONE");
    clear_done();
  endtask

  // Resets alone and together in mid-traffic, with accesses around them.
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    bit          error;
    real         offset;

    watchdog_cycles = 400000;

    // rst_n alone while every slice parses again the headers that waited for
    // its type fill: the bench holds the type reads and returns them together.
    // Nothing may be read until the next START, and that run reads only its
    // own areas.
    load_case("reparse");
    program_case();
    clear_bitmap();
    memory.hold_low = type_base;
    memory.hold_high = type_base + 48'h1000;
    memory.hold_active = 1;
    start_run(1'b1, 1'b1);
    begin
      longint start;
      start = cycle;
      while (memory.held_count() < 8) begin
        @(posedge clk);
        if (cycle - start > 20000) bench_fail($sformatf("%0d type reads held, expected 8", memory.held_count()));
      end
    end
    repeat (100) @(posedge clk);
    memory.hold_active = 0;
    repeat (12) @(posedge clk);
    reset_core(2);
    irq_must_be_low = 0;
    rst_n = 1'b1;
    repeat (100) @(posedge clk);

    // rst_n alone, an access in flight
    load_case("resets");
    program_case(0, 1'b1);
    clear_bitmap();
    start_run(1'b1, 1'b1);
    wait_traffic(800);
    fork
      apb.access(1'b0, MARKED, 32'h0, 4'h0, data, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.2;
        reset_core(0);
      end
    join
    if (!error || data !== 32'h0)
      bench_fail($sformatf("read in flight at rst_n: PSLVERR %b PRDATA 0x%08h, expected PSLVERR and 0", error, data));
    irq_must_be_low = 0;
    reset_core(20);
    apb.read(HEAP_BASE_LO, data, ERROR);
    apb.write(HEAP_BASE_LO, 32'h1234_6000, ERROR);

    // rst_n released, a write in the first pclk cycle after
    @(posedge pclk);
    #3.3;
    rst_n = 1'b1;
    apb.write(HEAP_LIMIT_LO, 32'hABCD_E000, EITHER);
    error = apb.last_error;
    repeat (6) @(posedge pclk);
    apb.expect_value(HEAP_LIMIT_LO, error ? 32'h0 : 32'hABCD_E000, "write in the first cycle after rst_n");
    apb.write(HEAP_LIMIT_LO, 32'h0);
    expect_reset_values("after rst_n alone");
    $display("rst_n alone: the write in the first cycle after release %s", error ? "got PSLVERR" : "took effect");

    // presetn alone during a CTRL write while busy: the run, the first after
    // rst_n, goes on
    load_case("resets");
    program_case();
    clear_bitmap();
    start_run(1'b1, 1'b1);
    wait_traffic(800);
    fork
      apb.access(1'b1, CTRL, CTRL_DRAIN, 4'hF, data, error);
      begin
        @(posedge pclk);
        #14.0;
        presetn = 1'b0;
      end
    join
    repeat (3) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    apb.read(CTRL, data);
    if (data != (CTRL_DRAIN | CTRL_IRQ_EN) && data != CTRL_DRAIN)
      bench_fail($sformatf("CTRL 0x%02h after presetn in a write: neither the old nor the new value", data));
    run_irq_en = (data & CTRL_IRQ_EN) != 0;
    irq_must_be_low = !run_irq_en;
    expect_config("configuration after presetn alone");
    wait_end(100000);
    check_results();
    irq_must_be_low = 0;

    // presetn alone at every phase of a write: old or new value, never part
    old_value = 32'h5555_4000;
    apb.write(HEAP_BASE_LO, old_value);
    for (int k = 0; k < 12; k++) begin
      value = (old_value == 32'h5555_4000) ? 32'hAAAA_A000 : 32'h5555_4000;
      offset = 0.3 + 2.1 * k;
      fork
        apb.access(1'b1, HEAP_BASE_LO, value, 4'hF, data, error);
        begin
          @(posedge pclk);
          #0.3;
          repeat (k) #2.1;
          presetn = 1'b0;
        end
      join
      repeat (2) @(posedge pclk);
      #4.4;
      presetn = 1'b1;
      apb.read(HEAP_BASE_LO, data);
      if (data != old_value && data != value)
        bench_fail($sformatf("HEAP_BASE_LO 0x%08h after presetn %0.1f ns into a write of 0x%08h over 0x%08h",
                             data, offset, value, old_value));
      apb.expect_value(HEAP_BASE_HI, {16'h0, heap_base[47:32]}, "neighbour of a write cut by presetn");
      old_value = data;
    end

    // presetn in test mode, where the pin clears the APB completer directly
    // (the reset synchronizers are bypassed): a write cut by a short presetn
    // while its acknowledge returns leaves no reply behind, so the read made
    // at once after the pulse gets its own answer. MARKED is read: it is
    // counted on the core clock without a clock gate, so it keeps the last
    // run's count in test mode, where the gated registers load every cycle.
    apb.read(MARKED, value);
    if (value == 32'h0) bench_fail("MARKED is 0 after the run before the test-mode presetn pulses");
    test_mode = 1'b1;
    for (int k = 0; k < 10; k++) begin
      fork
        apb.access_cut(1'b1, ROOT_COUNT, 32'h0000_1000 + 32'(k), 4'hF, data, error);
        begin
          @(posedge pclk);
          pause_ps(20130 + 3070 * k);
          presetn = 1'b0;
          pause_ps(1020);
          presetn = 1'b1;
        end
      join
      apb.access(1'b0, MARKED, 32'h0, 4'h0, data, error);
      if (error || data !== value)
        bench_fail($sformatf("test mode, presetn %0.2f ns into a write: the next read of MARKED got %s 0x%08h, expected OKAY 0x%08h",
                             (20130 + 3070 * k) / 1000.0, apb_response(error), data, value));
    end
    test_mode = 1'b0;
    repeat (4) @(posedge pclk);

    // both resets in mid-traffic, the first access behaves as after power-up
    load_case("resets");
    program_case();
    clear_bitmap();
    start_run(1'b1, 1'b1);
    wait_traffic(600);
    presetn = 1'b0;
    reset_core(40);
    irq_must_be_low = 0;
    @(posedge pclk);
    #1.9;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb.expect_value(CTX_LIMIT, 32'd16, "first access after both resets");
    expect_reset_values("after both resets");
    run_case("resets");
  endtask

  // APB accesses cut by a short reset pulse, one domain at a time.
  // rst_n: pulses from below one clk period to three pclk periods fall at a
  // sweep of points from the setup phase of a ROOT_COUNT write, or of a START
  // on the reset configuration, on. An access that gets PSLVERR has no
  // effect; one that gets OKAY is in effect or cleared by the reset, whole.
  // presetn: pulses shorter than one pclk period fall at a sweep of points of
  // a ROOT_COUNT write, the requester resetting with presetn; the accesses
  // made from the first pclk cycle after the release are performed and
  // answered as themselves.
  // rst_n over the reply: pulses of three clk cycles and more fall at a sweep
  // of points from the setup phase of an access to after its completion. The
  // access is a read of ROOT_COUNT holding a nonzero value, a write of
  // CTX_LIMIT out of range, or a configuration write while BUSY. The read
  // completes with the register's value, or with PSLVERR and PRDATA 0; a
  // refused write always completes with PSLVERR.
  // Every violation is listed and the test fails at its end if there was
  // one; +apb_part=rst, +apb_part=preset or +apb_part=reply runs one sweep.
  int    apb_resets_violations = 0;
  string apb_resets_first = "";

  function automatic void apb_resets_violation(string what);
    apb_resets_violations++;
    if (apb_resets_first == "") apb_resets_first = what;
    $display("apb_resets violation: %s (at %0t)", what, $time);
  endfunction

  function automatic string apb_response(bit error);
    string name;
    if (error) name = "PSLVERR";
    else name = "OKAY";
    return name;
  endfunction

  // A delay given in ps, built from constant steps as the clock is
  task automatic pause_ps(input int ps);
    repeat (ps / 1000) #1.0;
    repeat ((ps % 1000) / 100) #0.1;
    repeat ((ps % 100) / 10) #0.01;
    repeat (ps % 10) #0.001;
  endtask

  task automatic test_apb_resets();
    int          rst_widths_ps [7] = '{150, 400, 700, 3030, 6070, 12110, 30130};
    int          preset_widths_ps [5] = '{150, 1020, 3040, 5060, 9080};
    int          reply_widths_ps [4] = '{3030, 6070, 12110, 30130};
    logic [31:0] ctx_refused [3] = '{32'h0000_001F, 32'h0000_0007, 32'h0001_0010};
    string       part;
    string       where;
    int          offset_ps;
    logic [31:0] data;
    logic [31:0] root;
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] next_value;
    logic [31:0] known;
    bit          error;
    bit          read_error;
    bit          cut;
    int          point;
    int          rst_violations;
    // rst_n outcomes: ROOT_COUNT write, then START
    int          write_refused;
    int          write_refused_in_effect;
    int          write_done;
    int          write_cleared;
    int          write_other;
    int          start_refused;
    int          start_refused_run;
    int          start_run;
    int          start_none;
    int          start_other;
    // presetn outcomes
    int          cut_completed;
    int          cut_abandoned;
    int          cut_found_done;
    int          cut_found_not_done;
    int          after_right;
    bit          right;
    // rst_n over the reply: outcomes
    logic [11:0] address;
    int          reply_violations;
    int          read_value;
    int          read_refused;
    int          ctx_refusals;
    int          busy_refusals;

    if (!$value$plusargs("apb_part=%s", part)) part = "all";
    if (part != "all" && part != "rst" && part != "preset" && part != "reply")
      bench_fail($sformatf("+apb_part=%s: expected rst, preset, reply or all", part));
    watchdog_cycles = 800000;
    axi_check.new_run();
    quiet = 1'b1;
    barrier_closed = 1'b1;
    irq_must_be_low = 1;

    // rst_n: the pulse falls 0.1 to 29 ns after the setup phase of the cut
    // access begins; the outcome is read 10 pclk cycles after both have
    // ended. A run that a START may leave behind has ROOT_COUNT 0 and DRAIN,
    // so it ends with DONE at once and reads nothing
    point = 0;
    write_refused = 0;
    write_refused_in_effect = 0;
    write_done = 0;
    write_cleared = 0;
    write_other = 0;
    start_refused = 0;
    start_refused_run = 0;
    start_run = 0;
    start_none = 0;
    start_other = 0;
    if (part == "all" || part == "rst") begin
      foreach (rst_widths_ps[w]) begin
        // pclk edges fall on ps counts ending in 5 and clk edges on multiples
        // of 500 ps: the pulse edges, ending in 2, meet neither
        for (int k = 0; k < 22; k++) begin
          offset_ps = 137 + 1370 * k;
          for (int kind = 0; kind < 2; kind++) begin
            point++;
            apb.expect_value(STATUS, 32'h0, "STATUS before an rst_n pulse");
            if (kind == 0) begin
              old_value = 32'h0000_01D7 + (32'(point) << 12);
              value = 32'h0000_3453 + (32'(point) << 16);
              apb.write(ROOT_COUNT, old_value);
              apb.expect_value(ROOT_COUNT, old_value, "ROOT_COUNT before an rst_n pulse");
              where = $sformatf("rst_n pulse of %0.3f ns falling %0.3f ns after the setup phase of a write of ROOT_COUNT = 0x%08h over 0x%08h",
                                rst_widths_ps[w] / 1000.0, offset_ps / 1000.0, value, old_value);
            end else begin
              value = CTRL_START | CTRL_DRAIN;
              apb.write(ROOT_COUNT, 32'h0);
              where = $sformatf("rst_n pulse of %0.3f ns falling %0.3f ns after the setup phase of a write of CTRL = START | DRAIN",
                                rst_widths_ps[w] / 1000.0, offset_ps / 1000.0);
              barrier_closed = 1'b0;
            end
            // the crossing idle when the setup phase begins
            repeat (3) @(posedge pclk);
            fork
              apb.access(1'b1, (kind == 0) ? ROOT_COUNT : CTRL, value, 4'hF, data, error);
              begin
                @(posedge pclk);
                pause_ps(offset_ps);
                rst_n = 1'b0;
                pause_ps(rst_widths_ps[w]);
                rst_n = 1'b1;
              end
            join
            repeat (10) @(posedge pclk);
            apb.read(ROOT_COUNT, root, EITHER);
            read_error = apb.last_error;
            apb.read(CTRL, ctrl, EITHER);
            read_error |= apb.last_error;
            apb.read(STATUS, status, EITHER);
            read_error |= apb.last_error;
            for (int polls = 0; !read_error && (status & STATUS_BUSY) != 0 && polls < 100; polls++) begin
              apb.read(STATUS, status, EITHER);
              read_error |= apb.last_error;
            end
            barrier_closed = 1'b1;
            if (read_error) begin
              apb_resets_violation($sformatf("%s: a read 10 pclk cycles after the pulse got PSLVERR", where));
              repeat (50) @(posedge pclk);
              apb.read(STATUS, status);
            end else if (kind == 0) begin
              if (error && root == 32'h0) begin
                write_refused++;
              end else if (error && root == value) begin
                write_refused_in_effect++;
                apb_resets_violation($sformatf("%s: PSLVERR, yet ROOT_COUNT reads the written value 0x%08h, not its reset value 0",
                                               where, root));
              end else if (!error && root == value) begin
                write_done++;
              end else if (!error && root == 32'h0) begin
                write_cleared++;
              end else begin
                write_other++;
                apb_resets_violation($sformatf("%s: %s, ROOT_COUNT reads 0x%08h, neither the written value nor 0",
                                               where, apb_response(error), root));
              end
              if (ctrl != 32'h0 || status != 32'h0)
                apb_resets_violation($sformatf("%s: CTRL 0x%02h STATUS 0x%03h after the pulse, expected 0 and 0",
                                               where, ctrl, status));
            end else begin
              if (error && ctrl == 32'h0 && status == 32'h0) begin
                start_refused++;
              end else if (error) begin
                start_refused_run++;
                apb_resets_violation($sformatf("%s: PSLVERR, yet CTRL reads 0x%02h and STATUS 0x%03h after the pulse, expected 0 and 0",
                                               where, ctrl, status));
              end else if (ctrl == CTRL_DRAIN && status == STATUS_DONE) begin
                start_run++;
              end else if (ctrl == 32'h0 && status == 32'h0) begin
                start_none++;
              end else begin
                start_other++;
                apb_resets_violation($sformatf("%s: OKAY, CTRL 0x%02h STATUS 0x%03h after the pulse: neither a run to DONE (0x02, 0x002) nor none (0, 0)",
                                               where, ctrl, status));
              end
              if (root != 32'h0)
                apb_resets_violation($sformatf("%s: ROOT_COUNT 0x%08h after the pulse, expected 0", where, root));
            end
            if ((status & STATUS_DONE) != 0) begin
              apb.write(STATUS, STATUS_DONE);
              apb.read(STATUS, status);
            end
          end
        end
      end
      $display("APB RESETS rst_n: %0d points; ROOT_COUNT write: PSLVERR %0d (reset value), PSLVERR %0d (written value), OKAY %0d (written value), OKAY %0d (reset value), other %0d; START: PSLVERR %0d (no run), PSLVERR %0d (run), OKAY %0d (run), OKAY %0d (no run), other %0d; %0d violations",
               point, write_refused, write_refused_in_effect, write_done, write_cleared, write_other, start_refused,
               start_refused_run, start_run, start_none, start_other, apb_resets_violations);
    end
    rst_violations = apb_resets_violations;

    // presetn: ROOT_COUNT holds a known value; the pulse falls 0.2 to 52 ns
    // after the setup phase of the cut write, through the wait for the
    // acknowledge and its release. The first access after the release is
    // the write of the next value, a read of SPILL_SIZE (written with a known
    // value before), or a read of ROOT_COUNT (the old or the cut value, the
    // cut value if the write completed); then the next value is written and
    // read back
    point = 0;
    cut_completed = 0;
    cut_abandoned = 0;
    cut_found_done = 0;
    cut_found_not_done = 0;
    after_right = 0;
    if (part == "all" || part == "preset") begin
      foreach (preset_widths_ps[w]) begin
        // the pulse edges end in 8 ps and meet no pclk or clk edge
        for (int k = 0; k < 28; k++) begin
          offset_ps = 213 + 1930 * k;
          for (int order = 0; order < 3; order++) begin
            point++;
            old_value = 32'h1000_0001 | (32'(point) << 4);
            value = 32'h2000_0002 | (32'(point) << 4);
            next_value = 32'h3000_0003 | (32'(point) << 4);
            known = 32'h0005_0000 | (32'(point) << 4);
            where = $sformatf("presetn pulse of %0.3f ns falling %0.3f ns after the setup phase of a write of ROOT_COUNT = 0x%08h over 0x%08h",
                              preset_widths_ps[w] / 1000.0, offset_ps / 1000.0, value, old_value);
            apb.write(ROOT_COUNT, old_value);
            if (order == 1) apb.write(SPILL_SIZE, known);
            apb.expect_value(ROOT_COUNT, old_value, "ROOT_COUNT before a presetn pulse");
            // the crossing idle when the setup phase begins
            repeat (3) @(posedge pclk);
            fork
              apb.access_cut(1'b1, ROOT_COUNT, value, 4'hF, data, error);
              begin
                @(posedge pclk);
                pause_ps(offset_ps);
                presetn = 1'b0;
                pause_ps(preset_widths_ps[w]);
                presetn = 1'b1;
              end
            join
            cut = apb.abandoned;
            right = 1;
            if (cut) begin
              cut_abandoned++;
            end else begin
              cut_completed++;
              if (error) begin
                right = 0;
                apb_resets_violation($sformatf("%s: the write completed before the pulse with PSLVERR", where));
              end
            end

            // from the first pclk cycle after presetn rises
            if (order == 1) begin
              apb.read(SPILL_SIZE, data, EITHER);
              if (apb.last_error || data !== known) begin
                right = 0;
                apb_resets_violation($sformatf("%s: the first access after it, a read of SPILL_SIZE, got %s with 0x%08h, expected OKAY with 0x%08h",
                                               where, apb_response(apb.last_error), data, known));
              end
            end else if (order == 2) begin
              apb.read(ROOT_COUNT, data, EITHER);
              if (!apb.last_error && data === value) begin
                cut_found_done++;
              end else if (!apb.last_error && data === old_value && cut) begin
                cut_found_not_done++;
              end else begin
                right = 0;
                apb_resets_violation($sformatf("%s: the first access after it, a read of ROOT_COUNT, got %s with 0x%08h, expected OKAY with %s",
                                               where, apb_response(apb.last_error), data,
                                               cut ? $sformatf("0x%08h or 0x%08h", old_value, value)
                                                   : $sformatf("0x%08h (the write had completed)", value)));
              end
            end
            apb.write(ROOT_COUNT, next_value, EITHER);
            if (apb.last_error) begin
              right = 0;
              apb_resets_violation($sformatf("%s: the write of ROOT_COUNT = 0x%08h, access %0d after the pulse, got PSLVERR",
                                             where, next_value, (order == 0) ? 1 : 2));
            end
            apb.read(ROOT_COUNT, data, EITHER);
            if (apb.last_error || data !== next_value) begin
              right = 0;
              apb_resets_violation($sformatf("%s: ROOT_COUNT read after the write of 0x%08h got %s with 0x%08h",
                                             where, next_value, apb_response(apb.last_error), data));
            end
            if (right) after_right++;
          end
        end
      end
      $display("APB RESETS presetn: %0d points; cut write completed %0d, abandoned %0d; ROOT_COUNT read first: cut write done %0d, not done %0d; all accesses right in %0d points; %0d violations",
               point, cut_completed, cut_abandoned, cut_found_done, cut_found_not_done, after_right,
               apb_resets_violations - rst_violations);
    end

    reply_violations = apb_resets_violations;

    // rst_n over the reply: the pulse falls 0.1 to 49 ns after the setup
    // phase of the access begins, through the core's answer, the wait for
    // the acknowledge to cross and the completion. A configuration write is
    // made while BUSY in a run without DRAIN and with no roots, which the
    // pulse ends. Whatever the reply, the pulse resets the core, so that
    // ROOT_COUNT, CTRL and STATUS read 0 and CTX_LIMIT 16 after it
    point = 0;
    read_value = 0;
    read_refused = 0;
    ctx_refusals = 0;
    busy_refusals = 0;
    if (part == "all" || part == "reply") begin
      foreach (reply_widths_ps[w]) begin
        for (int k = 0; k < 37; k++) begin
          offset_ps = 137 + 1370 * k;
          for (int kind = 0; kind < 3; kind++) begin
            point++;
            apb.expect_value(STATUS, 32'h0, "STATUS before an rst_n pulse over a reply");
            if (kind == 0) begin
              address = ROOT_COUNT;
              value = 32'h0000_01CC + (32'(point) << 12);
              apb.write(ROOT_COUNT, value);
              apb.expect_value(ROOT_COUNT, value, "ROOT_COUNT before an rst_n pulse over its read");
              where = $sformatf("rst_n pulse of %0.3f ns falling %0.3f ns after the setup phase of a read of ROOT_COUNT = 0x%08h",
                                reply_widths_ps[w] / 1000.0, offset_ps / 1000.0, value);
            end else if (kind == 1) begin
              address = CTX_LIMIT;
              value = ctx_refused[point % 3];
              where = $sformatf("rst_n pulse of %0.3f ns falling %0.3f ns after the setup phase of a write of CTX_LIMIT = 0x%08h",
                                reply_widths_ps[w] / 1000.0, offset_ps / 1000.0, value);
            end else begin
              address = SPILL_SIZE;
              value = 32'h0002_0000 | (32'(point) << 4);
              apb.write(ROOT_COUNT, 32'h0);
              barrier_closed = 1'b0;
              apb.write(CTRL, CTRL_START);
              apb.read(STATUS, status);
              if ((status & (STATUS_BUSY | STATUS_DONE)) != STATUS_BUSY)
                bench_fail($sformatf("STATUS 0x%03h after START without DRAIN, expected BUSY", status));
              where = $sformatf("rst_n pulse of %0.3f ns falling %0.3f ns after the setup phase of a write of SPILL_SIZE = 0x%08h while BUSY",
                                reply_widths_ps[w] / 1000.0, offset_ps / 1000.0, value);
            end
            // the crossing idle when the setup phase begins
            repeat (3) @(posedge pclk);
            fork
              apb.access(kind != 0, address, value, 4'hF, data, error);
              begin
                @(posedge pclk);
                pause_ps(offset_ps);
                rst_n = 1'b0;
                pause_ps(reply_widths_ps[w]);
                rst_n = 1'b1;
              end
            join
            if (kind == 0) begin
              if (!error && data === value) begin
                read_value++;
              end else if (error && data === 32'h0) begin
                read_refused++;
              end else begin
                apb_resets_violation($sformatf("%s: %s with PRDATA 0x%08h, expected OKAY with 0x%08h or PSLVERR with 0",
                                               where, apb_response(error), data, value));
              end
            end else if (!error) begin
              apb_resets_violation($sformatf("%s: OKAY, expected PSLVERR", where));
            end else if (kind == 1) begin
              ctx_refusals++;
            end else begin
              busy_refusals++;
            end

            repeat (10) @(posedge pclk);
            apb.read(ROOT_COUNT, root, EITHER);
            read_error = apb.last_error;
            apb.read(CTX_LIMIT, data, EITHER);
            read_error |= apb.last_error;
            apb.read(CTRL, ctrl, EITHER);
            read_error |= apb.last_error;
            apb.read(STATUS, status, EITHER);
            read_error |= apb.last_error;
            barrier_closed = 1'b1;
            if (read_error) begin
              apb_resets_violation($sformatf("%s: a read 10 pclk cycles after the pulse got PSLVERR", where));
              repeat (50) @(posedge pclk);
            end else if (root != 32'h0 || data != 32'd16 || ctrl != 32'h0 || status != 32'h0) begin
              apb_resets_violation($sformatf("%s: ROOT_COUNT 0x%08h CTX_LIMIT 0x%08h CTRL 0x%02h STATUS 0x%03h after the pulse, expected 0, 16, 0 and 0",
                                             where, root, data, ctrl, status));
            end
          end
        end
      end
      $display("APB RESETS reply: %0d points; ROOT_COUNT read: OKAY with its value %0d, PSLVERR with 0 %0d; CTX_LIMIT out of range: PSLVERR %0d; SPILL_SIZE while BUSY: PSLVERR %0d; %0d violations",
               point, read_value, read_refused, ctx_refusals, busy_refusals, apb_resets_violations - reply_violations);
    end

    if (apb_resets_violations > 0)
      bench_fail($sformatf("apb_resets: %0d violations (rst_n %0d, presetn %0d, rst_n over the reply %0d), the first: %s",
                           apb_resets_violations, rst_violations, reply_violations - rst_violations,
                           apb_resets_violations - reply_violations, apb_resets_first));
  endtask

  task automatic test_spill();
    logic [31:0] data;
    watchdog_cycles = 300000;

    // spill to memory and fill back
    run_case("spill_memory", 0, 4);
    if (axi_check.spill_writes_by[0] == 0 || axi_check.spill_writes_by[3] == 0 || axi_check.spill_reads == 0)
      bench_fail($sformatf("spill_memory: %0d and %0d spill writes by slices 0 and 3 and %0d reads, expected all",
                           axi_check.spill_writes_by[0], axi_check.spill_writes_by[3], axi_check.spill_reads));
    if ((status_seen & STATUS_SPILL_ACTIVE) == 0) bench_fail("STATUS.SPILL_ACTIVE never read 1 during a memory spill");

    // spill area overflow stops the run with an error
    load_case("spill_overflow");
    program_case();
    clear_bitmap();
    start_run(1'b1, 1'b1);
    wait_end(200000, 4);
    if ((final_status & (STATUS_ERROR | STATUS_OVERFLOW | STATUS_READ_ERROR | STATUS_WRITE_ERROR))
        != (STATUS_ERROR | STATUS_OVERFLOW))
      bench_fail($sformatf("STATUS 0x%03h after a spill area overflow", final_status));
    if (axi_check.spill_writes == 0) bench_fail("spill_overflow: no spill write before the overflow");
    repeat (300) @(posedge clk);
    apb.write(STATUS, STATUS_ERROR);
    apb.read(STATUS, data);
    if ((data & STATUS_ERROR) != 0) bench_fail("ERROR still set after writing 1 to it");
    expect_irq(1'b0, "after ERROR was cleared");

    // each slice alone spills to memory, so that every slice's spill status
    // is seen at STATUS on its own
    for (int s = 0; s < 8; s++) begin
      run_case($sformatf("spill_slice_%0d", s), 0, 4);
      for (int o = 0; o < 8; o++)
        if ((axi_check.spill_writes_by[o] != 0) != (o == s))
          bench_fail($sformatf("spill_slice_%0d: slice %0d made %0d spill writes, expected %s", s, o,
                               axi_check.spill_writes_by[o], (o == s) ? "some" : "none"));
    end
  endtask

  task automatic test_errors();
    logic [47:0] object;
    logic [63:0] root_word;
    watchdog_cycles = 300000;
    load_case("errors");
    program_case();

    // read error response on the root list
    clear_bitmap();
    memory.read_error_address = root_base;
    memory.read_error_resp = RESP_SLVERR;
    memory.read_error_armed = 1;
    start_run(1'b1, 1'b1);
    wait_end(100000);
    if ((final_status & (STATUS_ERROR | STATUS_READ_ERROR | STATUS_WRITE_ERROR | STATUS_OVERFLOW))
        != (STATUS_ERROR | STATUS_READ_ERROR))
      bench_fail($sformatf("STATUS 0x%03h after SLVERR on a root read", final_status));
    repeat (500) @(posedge clk);

    // write error response on a bitmap write-back
    clear_bitmap();
    memory.write_error_resp = RESP_DECERR;
    memory.write_error_armed = 1;
    start_run(1'b1, 1'b1);
    wait_end(100000);
    if ((final_status & (STATUS_ERROR | STATUS_READ_ERROR | STATUS_WRITE_ERROR | STATUS_OVERFLOW))
        != (STATUS_ERROR | STATUS_WRITE_ERROR))
      bench_fail($sformatf("STATUS 0x%03h after DECERR on a write", final_status));
    repeat (500) @(posedge clk);

    // read error response on an object's header beat in mid-run
    clear_bitmap();
    root_word = memory.read_word(root_base + 48'd8);
    object = root_word[47:0];
    memory.read_error_address = object;
    memory.read_error_resp = RESP_DECERR;
    memory.read_error_armed = 1;
    start_run(1'b1, 1'b1);
    wait_end(100000);
    if ((final_status & (STATUS_ERROR | STATUS_READ_ERROR | STATUS_WRITE_ERROR | STATUS_OVERFLOW))
        != (STATUS_ERROR | STATUS_READ_ERROR))
      bench_fail($sformatf("STATUS 0x%03h after DECERR on a header read", final_status));
    memory.read_error_armed = 0;

    // ABORT with slow responses, START refused until they are in, then a full run
    memory.read_latency = 1500;
    memory.read_jitter = 400;
    clear_bitmap();
    start_run(1'b1, 1'b1);
    wait_traffic(700);
    apb.write(CTRL, CTRL_ABORT | CTRL_IRQ_EN);
    repeat (20) @(posedge clk);
    quiet = 1'b1;
    if (memory.outstanding() == 0) bench_fail("no read outstanding after ABORT: the test is not testing");
    apb.write(CTRL, CTRL_START | CTRL_DRAIN | CTRL_IRQ_EN, ERROR);
    begin
      logic [31:0] data;
      apb.read(STATUS, data);
      if (memory.outstanding() > 0 && (data & STATUS_BUSY) == 0)
        bench_fail("BUSY clear after ABORT with reads outstanding");
      while ((data & STATUS_BUSY) != 0) apb.read(STATUS, data);
      if (memory.outstanding() != 0) bench_fail("BUSY clear after ABORT with AXI transactions outstanding");
      if ((data & (STATUS_ERROR | STATUS_READ_ERROR | STATUS_WRITE_ERROR | STATUS_OVERFLOW)) != 0)
        bench_fail($sformatf("STATUS 0x%03h after ABORT", data));
    end
    barrier_closed = 1'b1;
    repeat (300) @(posedge clk);
    memory.read_latency = 200;
    memory.read_jitter = 0;

    // ABORT while the drain's write-backs wait for AWREADY: the dirty lines
    // are dropped, so none may be written in the next run, which has its
    // bitmap elsewhere
    load_case("reparse");
    program_case();
    clear_bitmap();
    memory.awready_percent = 3;
    start_run(1'b1, 1'b1);
    begin
      longint start;
      logic [31:0] data;
      start = cycle;
      while (m_axi_awvalid !== 1'b1) begin
        @(posedge clk);
        if (cycle - start > 100000) bench_fail("no drain write-back to abort");
      end
      repeat (40) @(posedge clk);
      apb.write(CTRL, CTRL_ABORT | CTRL_IRQ_EN);
      apb.read(STATUS, data);
      while ((data & STATUS_BUSY) != 0) apb.read(STATUS, data);
      if (memory.outstanding() != 0) bench_fail("BUSY clear after ABORT in the drain with AXI transactions outstanding");
      if ((data & (STATUS_ERROR | STATUS_READ_ERROR | STATUS_WRITE_ERROR | STATUS_OVERFLOW)) != 0)
        bench_fail($sformatf("STATUS 0x%03h after ABORT in the drain", data));
    end
    quiet = 1'b1;
    barrier_closed = 1'b1;
    memory.awready_percent = 100;
    repeat (300) @(posedge clk);
    run_case("errors");
  endtask

  task automatic test_bank();
    watchdog_cycles = 200000;
    run_case("bank");
    run_case("fairness");
    $display("fairness: chain tail read at cycle %0d, last flood read at cycle %0d", axi_check.progress_first_cycle,
             axi_check.progress_last_cycle);
  endtask

  task automatic test_barrier();
    watchdog_cycles = 300000;
    barrier.gap_percent = 30;
    run_case("barrier_1");

    // offered right after the first run, while its lines are still cached
    load_case("barrier_2");
    offer_beats(0, pre_start_count);
    repeat (300) @(posedge clk);
    program_case();
    clear_bitmap();
    repeat (300) @(posedge clk);
    start_run(1'b0, 1'b1);
    offer_beats(pre_start_count, beat_count - pre_start_count);
    wait_barrier_taken(100000);
    apb.write(CTRL, CTRL_DRAIN | CTRL_IRQ_EN);
    wait_end(100000);
    check_results();
  endtask

  task automatic test_random(input int seed);
    string name;
    watchdog_cycles = 600000;
    memory.random_state = 64'h1234_5678_9ABC_DEF1 ^ (64'(seed) << 20);
    for (int i = 0; i < 1; i++) begin
      memory.random_state = xorshift(memory.random_state);
      memory.read_jitter = 32'(memory.random_state[7:0]) % 150;
      memory.write_jitter = 32'(memory.random_state[15:8]) % 150;
      memory.arready_percent = 40 + 32'(memory.random_state[23:16]) % 61;
      memory.awready_percent = 40 + 32'(memory.random_state[31:24]) % 61;
      memory.wready_percent = 40 + 32'(memory.random_state[39:32]) % 61;
      barrier.gap_percent = 32'(memory.random_state[47:40]) % 50;
      name = $sformatf("random_%0d_%0d", seed, i);
      $display("memory: jitter %0d/%0d ready %0d/%0d/%0d %%, barrier gaps %0d %%", memory.read_jitter,
               memory.write_jitter, memory.arready_percent, memory.awready_percent, memory.wready_percent,
               barrier.gap_percent);
      run_case(name);
    end
  endtask

  // A sustained workload whose stacks spill to memory: heaps spill_workload_1
  // to +heaps (4 by default) at CTX_LIMIT 16, DRAIN with START, every read and
  // write due 200 cycles after its address handshake without jitter (a read
  // waits longer only while the R channel carries another burst) and no
  // channel back-pressured. Prints CYCLES over MARKED of each heap, and the
  // worst of them against the 4.0 cycles per object required; a figure above
  // 4.0 is reported, the run fails only on the checks of run_case.
  task automatic test_spill_workload();
    localparam int HEAPS_GENERATED = 8;
    int         heaps;
    real        figure;
    real        worst;
    real        sum;
    logic [7:0] spilled;
    string      verdict;
    if (!$value$plusargs("heaps=%d", heaps)) heaps = 4;
    if (heaps < 1 || heaps > HEAPS_GENERATED)
      bench_fail($sformatf("+heaps=%0d: tests/cases holds spill_workload_1 to %0d", heaps, HEAPS_GENERATED));
    watchdog_cycles = 100000 + 100000 * longint'(heaps);
    memory.read_jitter = 0;
    memory.write_jitter = 0;
    memory.arready_percent = 100;
    memory.awready_percent = 100;
    memory.wready_percent = 100;
    worst = 0.0;
    sum = 0.0;
    for (int n = 1; n <= heaps; n++) begin
      run_case($sformatf("spill_workload_%0d", n), 16, 16);
      figure = real'(read_cycles) / real'(read_marked);
      sum += figure;
      if (figure > worst) worst = figure;
      for (int s = 0; s < 8; s++) spilled[s] = axi_check.spill_writes_by[s] != 0;
      $display("SPILL WORKLOAD spill_workload_%0d: CYCLES %0d MARKED %0d cycles per object %0.2f spill writes %0d by slices 0x%02h",
               n, read_cycles, read_marked, figure, axi_check.spill_writes, spilled);
    end
    verdict = (worst <= 4.0) ? "met" : "not met";
    $display("SPILL WORKLOAD %0d heaps: cycles per object mean %0.2f, worst %0.2f; required at most 4.00: %s",
             heaps, sum / real'(heaps), worst, verdict);
    $display("FIGURE spill_cycles_per_object %0.2f", worst);
  endtask

  // MAIN
  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("test %s seed %0d", test, seed);
    power_up();
    case (test)
      "workload":      test_workload("workload", 16, "cycles_per_object");
      "workload_ctx8": test_workload("workload", 8, "cycles_per_object_ctx8");
      "registers":     test_registers();
      "resets":        test_resets();
      "apb_resets":    test_apb_resets();
      "spill":         test_spill();
      "bank":          test_bank();
      "cache":         run_case("cache");
      "barrier":       test_barrier();
      "errors":        test_errors();
      "roots":         run_case("roots");
      "random":        test_random(seed);
      "spill_workload": test_spill_workload();
      default:         bench_fail($sformatf("unknown test %s", test));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
