module mte_slice_tb;

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_CFG          = 8'h01;
  localparam logic [7:0] OP_MEM          = 8'h02;
  localparam logic [7:0] OP_SET          = 8'h03;
  localparam logic [7:0] OP_START        = 8'h04;
  localparam logic [7:0] OP_INJECT       = 8'h05;
  localparam logic [7:0] OP_GAP          = 8'h06;
  localparam logic [7:0] OP_WAIT_TESTED  = 8'h07;
  localparam logic [7:0] OP_WAIT_MARKED  = 8'h08;
  localparam logic [7:0] OP_QUIET        = 8'h09;
  localparam logic [7:0] OP_DRAIN        = 8'h0A;
  localparam logic [7:0] OP_WAIT_DRAINED = 8'h0B;
  localparam logic [7:0] OP_CHECK        = 8'h0C;
  localparam logic [7:0] OP_ABORT        = 8'h0D;
  localparam logic [7:0] OP_RESET        = 8'h0E;
  localparam logic [7:0] OP_CLEAR        = 8'h0F;
  localparam logic [7:0] OP_WAIT_SPILL   = 8'h10;
  localparam logic [7:0] OP_WAIT_ERROR   = 8'h11;
  localparam logic [7:0] OP_NOTE         = 8'h12;
  localparam logic [7:0] OP_EXP_MARKED   = 8'h20;
  localparam logic [7:0] OP_EXP_DROPPED  = 8'h21;
  localparam logic [7:0] OP_EXP_TESTED   = 8'h22;
  localparam logic [7:0] OP_EXP_FOREIGN  = 8'h23;
  localparam logic [7:0] OP_EXP_LINE_LOW = 8'h24;
  localparam logic [7:0] OP_EXP_LINE_HIGH = 8'h25;
  localparam logic [7:0] OP_EXP_FILLS    = 8'h26;
  localparam logic [7:0] OP_EXP_WRITES   = 8'h27;
  localparam logic [7:0] OP_EXP_SPILL    = 8'h28;
  localparam logic [7:0] OP_EXP_ERROR    = 8'h29;

  // BENCH SETTINGS
  localparam int SET_SLICE_ID      = 0;
  localparam int SET_READ_LATENCY  = 1;
  localparam int SET_READ_JITTER   = 2;
  localparam int SET_WRITE_LATENCY = 3;
  localparam int SET_WRITE_JITTER  = 4;
  localparam int SET_INTERLEAVE    = 5;
  localparam int SET_READ_GAP      = 6;
  localparam int SET_GRANT_RATE    = 7;
  localparam int SET_GRANT_DELAY   = 8;
  localparam int SET_CREDIT_DELAY  = 9;
  localparam int SET_SEND_RATE     = 10;
  localparam int SET_READ_ERROR    = 11;
  localparam int SET_WRITE_ERROR   = 12;
  localparam int SET_WRITE_LIMIT   = 13;

  localparam int CASE_ENTRIES     = 16384;
  localparam int QUIET_CYCLES     = 8;
  localparam int SETTLE_CYCLES    = 64;
  localparam longint ABORT_TOLERANCE = 6;
  localparam longint SPILL_TOLERANCE = 6;
  localparam longint DRAIN_TOLERANCE = 4;
  localparam int READ_CLASSES     = 5;
  localparam int WRITE_CLASSES    = 2;
  localparam longint PORT_DWELL      = 8;
  localparam longint HISTORY         = 64;
  localparam int MAX_FAILURES     = 8;
  localparam longint ADDRESS_MASK    = 64'hffff_ffff_ffff;

  // CLOCK
  real  period_ns;
  real  half_period;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half_period = period_ns / 2.0 * 1ns;
    forever begin
      // verilator lint_off ZERODLY
      #(half_period) clk = ~clk;
      // verilator lint_on ZERODLY
    end
  end

  // DUT PORTS
  logic         rst_n;
  logic [2:0]   slice_id;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         cfg_we;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         ctl_start;
  logic         ctl_abort;
  logic         ctl_drain;
  logic         sts_idle;
  logic         sts_drained;
  logic         sts_spilling;
  logic         sts_spill_seen;
  logic         sts_error;
  logic         sts_marked;
  logic         sts_tested;
  logic [2:0]   sts_dropped;
  logic         mrd_valid;
  logic         mrd_hdr;
  logic [47:0]  mrd_addr;
  logic [3:0]   mrd_len;
  logic [4:0]   mrd_tag;
  logic         mrd_gnt;
  logic [4:0]   mrd_gnt_tag;
  logic         mwr_valid;
  logic [47:0]  mwr_addr;
  logic [127:0] mwr_data;
  logic [4:0]   mwr_tag;
  logic         mwr_gnt;
  logic [4:0]   mwr_gnt_tag;
  logic         mrs_valid;
  logic [4:0]   mrs_tag;
  logic [255:0] mrs_data;
  logic         mrs_last;
  logic         mrs_err;
  logic         mwb_valid;
  logic [4:0]   mwb_tag;
  logic         mwb_err;
  logic         xo_valid;
  logic [47:0]  xo_ref;
  logic         xo_credit;
  logic         bi_valid;
  logic [47:0]  bi_ref;
  logic         bi_credit;

  mte_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_id       (slice_id),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_drain      (ctl_drain),
    .sts_idle       (sts_idle),
    .sts_drained    (sts_drained),
    .sts_spilling   (sts_spilling),
    .sts_spill_seen (sts_spill_seen),
    .sts_error      (sts_error),
    .sts_marked     (sts_marked),
    .sts_tested     (sts_tested),
    .sts_dropped    (sts_dropped),
    .mrd_valid      (mrd_valid),
    .mrd_hdr        (mrd_hdr),
    .mrd_addr       (mrd_addr),
    .mrd_len        (mrd_len),
    .mrd_tag        (mrd_tag),
    .mrd_gnt        (mrd_gnt),
    .mrd_gnt_tag    (mrd_gnt_tag),
    .mwr_valid      (mwr_valid),
    .mwr_addr       (mwr_addr),
    .mwr_data       (mwr_data),
    .mwr_tag        (mwr_tag),
    .mwr_gnt        (mwr_gnt),
    .mwr_gnt_tag    (mwr_gnt_tag),
    .mrs_valid      (mrs_valid),
    .mrs_tag        (mrs_tag),
    .mrs_data       (mrs_data),
    .mrs_last       (mrs_last),
    .mrs_err        (mrs_err),
    .mwb_valid      (mwb_valid),
    .mwb_tag        (mwb_tag),
    .mwb_err        (mwb_err),
    .xo_valid       (xo_valid),
    .xo_ref         (xo_ref),
    .xo_credit      (xo_credit),
    .bi_valid       (bi_valid),
    .bi_ref         (bi_ref),
    .bi_credit      (bi_credit)
  );

  // RUN STATE
  string        test_name;
  string        case_path;
  string        step_name;
  int unsigned  seed;
  longint       max_cycles;
  longint       wait_limit;
  logic [127:0] script [0:CASE_ENTRIES-1];
  longint       cycle;
  int           failures;
  int           phase;
  logic [63:0]  random_state;

  // bench settings
  int read_latency;
  int read_jitter;
  int write_latency;
  int write_jitter;
  int interleave;
  int read_gap;
  int grant_rate;
  int grant_delay;
  int credit_delay;
  int send_rate;
  int read_error_index;
  int write_error_index;
  int write_limit;

  // configuration mirror
  logic [31:0] cfg_copy [0:11];

  // memory image
  logic [63:0] memory [longint];

  // outstanding reads by tag
  bit     read_busy    [32];
  bit     read_done    [32];
  longint read_address [32];
  int     read_beats   [32];
  int     read_beat    [32];
  longint read_ready   [32];
  longint read_granted [32];
  bit     read_error   [32];
  int     read_current;
  longint last_read_grant;
  bit     read_pending;
  logic [4:0]  read_pending_tag;
  logic [47:0] read_pending_address;
  logic [3:0]  read_pending_length;
  logic        read_pending_header;

  // presented reads not yet granted: grants to other reads since last presented
  bit     read_waiting [32];
  int     read_passed  [32];

  // request on each port in the last cycle, and the last grant
  bit          read_shown;
  logic [4:0]  read_shown_tag;
  longint      read_shown_from;
  longint      read_grant_cycle;
  bit          write_shown;
  logic [4:0]  write_shown_tag;
  longint      write_shown_from;
  longint      write_grant_cycle;

  // outstanding writes by tag
  bit           write_busy    [32];
  bit           write_done    [32];
  longint       write_address [32];
  logic [127:0] write_data    [32];
  longint       write_ready   [32];
  longint       write_granted [32];
  bit           write_error   [32];
  bit           write_spill   [32];
  longint       last_write_grant;
  bit           write_pending;
  logic [4:0]   write_pending_tag;
  logic [47:0]  write_pending_address;
  logic [127:0] write_pending_data;
  bit           write_waiting [32];
  int           write_passed  [32];

  // reference ports
  logic [47:0] inject_queue [$];
  logic [47:0] loop_queue [$];
  longint      loop_ready [$];
  longint      credit_release [$];
  int          top_entries;
  int          credit_pulses_owed;
  bit          credit_at_port;
  int          bi_credits;
  bit          discarding;
  longint      abort_cycle;

  // phase results
  longint phase_start_cycle;
  int     phase_marked;
  int     phase_tested;
  int     phase_dropped;
  int     phase_bi_sent;
  int     phase_reads;
  int     phase_writes;
  int     phase_spill_writes;
  int     spill_outstanding;
  int     foreign_count [longint];
  int     header_count [longint];
  bit     written_line [longint];
  longint read_log_address [$];
  int     read_log_beats [$];
  bit     read_log_header [$];
  longint write_log_address [$];
  bit     drained_must_be_low;
  bit     drain_watch;
  longint drain_cycle;
  bit     error_seen;
  longint drained_low_from;
  int     reset_cycles;

  // expectations
  int           expect_marked;
  int           expect_dropped;
  int           expect_tested;
  int           expect_spill;
  int           expect_error;
  logic [127:0] expect_line [longint];
  longint       expect_foreign [$];
  longint       expect_fill_address [$];
  longint       expect_fill_count [$];
  longint       expect_write_address [$];
  longint       expect_write_count [$];

  // spill window history
  bit     spill_window_history [HISTORY];
  bit     spill_status_history [HISTORY];
  longint spill_history_from;
  bit     spill_window_last;
  bit     spill_status_last;
  longint spill_window_rise;
  longint spill_window_fall;
  longint spill_status_rise;
  longint spill_status_fall;
  int     spill_rise_min;
  int     spill_rise_max;
  int     spill_fall_min;
  int     spill_fall_max;

  // FUNCTIONS
  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d test %s phase %0d step %s: %s", cycle, test_name, phase, step_name, message);
    $error("%s", message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %0d failures, stopping", failures);
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int bound);
    if (bound <= 1)
      return 0;
    return int'(next_random() % bound);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] read_word(input longint address);
    if (memory.exists(address))
      return memory[address];
    return 64'd0;
  endfunction

  function automatic longint heap_base();
    return longint'({cfg_copy[1][15:0], cfg_copy[0][31:13], 13'd0});
  endfunction

  function automatic longint heap_limit();
    return longint'({cfg_copy[3][15:0], cfg_copy[2][31:13], 13'd0});
  endfunction

  function automatic longint bitmap_base();
    return longint'({cfg_copy[5][15:0], cfg_copy[4][31:4], 4'd0});
  endfunction

  function automatic longint spill_size();
    return longint'({cfg_copy[10][31:4], 4'd0});
  endfunction

  function automatic longint spill_all_base();
    return longint'({cfg_copy[9][15:0], cfg_copy[8][31:4], 4'd0});
  endfunction

  function automatic longint spill_own_base();
    return spill_all_base() + longint'(slice_id) * spill_size();
  endfunction

  function automatic longint bitmap_end();
    return bitmap_base() + 16 * ((heap_limit() - heap_base()) >>> 10);
  endfunction

  function automatic bit overlaps(input longint first, input longint first_bytes,
                                  input longint second, input longint second_bytes);
    return (first < second + second_bytes) && (second < first + first_bytes);
  endfunction

  function automatic bit markable(input logic [47:0] reference);
    longint value;
    value = longint'(reference);
    return (reference != 48'd0) && (reference[2:0] == 3'd0) &&
           (value >= heap_base()) && (value < heap_limit());
  endfunction

  function automatic bit own_line(input longint address);
    longint line;
    line = (address - bitmap_base()) >>> 4;
    return line[2:0] == slice_id;
  endfunction

  function automatic longint type_base();
    return longint'({cfg_copy[7][15:0], cfg_copy[6][31:3], 3'd0});
  endfunction

  function automatic bit inside_own_spill(input longint address, input longint bytes);
    return (address >= spill_own_base()) && (address + bytes <= spill_own_base() + spill_size());
  endfunction

  function automatic bit any_read_busy();
    for (int tag = 0; tag < 32; tag++)
      if (read_busy[tag])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int writes_busy();
    int count;
    count = 0;
    for (int tag = 0; tag < 32; tag++)
      count += int'(write_busy[tag]);
    return count;
  endfunction

  function automatic bit any_write_busy();
    for (int tag = 0; tag < 32; tag++)
      if (write_busy[tag])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string label(input logic [119:0] text);
    string result;
    result = "";
    for (int i = 14; i >= 0; i--)
      if (text[8*i +: 8] != 8'd0)
        result = {result, string'(text[8*i +: 8])};
    return result;
  endfunction

  // REQUEST CHECKS
  task automatic check_read_request(input longint now);
    longint address;
    longint bytes;
    address = longint'(mrd_addr);
    bytes = 32 * (longint'(mrd_len) + 1);
    if (mrd_addr[4:0] != 5'd0)
      fail($sformatf("read address %h not 32-byte aligned", mrd_addr));
    if ((address & 64'hfff) + bytes > 64'h1000)
      fail($sformatf("read %h of %0d beats crosses 4 KB", mrd_addr, mrd_len + 1));
    if (read_busy[mrd_tag] && now >= read_granted[mrd_tag] + 2)
      fail($sformatf("read tag %0d presented again at cycle %0d, granted at %0d", mrd_tag, now, read_granted[mrd_tag]));
    if (overlaps(address, bytes, bitmap_base(), bitmap_end() - bitmap_base())) begin
      if (mrd_len != 4'd0 || !(own_line(address) || own_line(address + 16)))
        fail($sformatf("bitmap read %h len %0d outside this slice's lines", mrd_addr, mrd_len));
    end
    if (overlaps(address, bytes, spill_all_base(), 8 * spill_size()) && !inside_own_spill(address, bytes))
      fail($sformatf("read %h len %0d in another slice's spill area", mrd_addr, mrd_len));
    for (int tag = 0; tag < 32; tag++)
      if (write_busy[tag] && overlaps(address, bytes, write_address[tag], 16))
        fail($sformatf("read %h len %0d presented while write %h (tag %0d, granted %0d) is outstanding",
                       mrd_addr, mrd_len, write_address[tag], tag, write_granted[tag]));
  endtask

  task automatic check_write_request(input longint now);
    longint address;
    address = longint'(mwr_addr);
    if (mwr_addr[3:0] != 4'd0)
      fail($sformatf("write address %h not 16-byte aligned", mwr_addr));
    if (write_busy[mwr_tag] && now >= write_granted[mwr_tag] + 2)
      fail($sformatf("write tag %0d presented again at cycle %0d, granted at %0d", mwr_tag, now, write_granted[mwr_tag]));
    if (address >= bitmap_base() && address < bitmap_end()) begin
      if (!own_line(address))
        fail($sformatf("write %h to another slice's bitmap line", mwr_addr));
    end
    else if (!inside_own_spill(address, 16))
      fail($sformatf("write %h outside this slice's bitmap lines and spill area", mwr_addr));
    for (int tag = 0; tag < 32; tag++)
      if (read_busy[tag] && overlaps(read_address[tag], 32 * read_beats[tag], address, 16))
        fail($sformatf("write %h presented while read %h (tag %0d, granted %0d) is outstanding",
                       mwr_addr, read_address[tag], tag, read_granted[tag]));
  endtask

  // PORT ORDER
  // The port moves to the next waiting class at each grant or after eight
  // cycles without one. A grant enters a flop and the port leaves one, so the
  // port changes in the second cycle after a grant, and never otherwise
  // before a request has been shown for eight cycles. While a presented
  // request is off the port every other class is granted at most once, plus
  // one grant already on its way.
  task automatic note_presented(input longint now);
    if (mrd_gnt)
      read_grant_cycle = now;
    if (mwr_gnt)
      write_grant_cycle = now;
    if (read_shown && !(mrd_valid && mrd_tag == read_shown_tag) && !discarding &&
        now != read_grant_cycle + 2 && now - read_shown_from < PORT_DWELL)
      fail($sformatf("read tag %0d replaced after %0d cycles, with no grant two cycles before", read_shown_tag,
                     now - read_shown_from));
    if (write_shown && !(mwr_valid && mwr_tag == write_shown_tag) && !discarding &&
        now != write_grant_cycle + 2 && now - write_shown_from < PORT_DWELL)
      fail($sformatf("write tag %0d replaced after %0d cycles, with no grant two cycles before", write_shown_tag,
                     now - write_shown_from));
    if (mrd_valid && !(read_shown && mrd_tag == read_shown_tag))
      read_shown_from = now;
    if (mwr_valid && !(write_shown && mwr_tag == write_shown_tag))
      write_shown_from = now;
    read_shown = mrd_valid;
    read_shown_tag = mrd_tag;
    write_shown = mwr_valid;
    write_shown_tag = mwr_tag;

    if (discarding)
      return;
    if (mrd_valid && !read_busy[mrd_tag]) begin
      read_waiting[mrd_tag] = 1'b1;
      read_passed[mrd_tag] = 0;
    end
    if (mwr_valid && !write_busy[mwr_tag]) begin
      write_waiting[mwr_tag] = 1'b1;
      write_passed[mwr_tag] = 0;
    end
  endtask

  task automatic count_passed_read(input logic [4:0] granted);
    read_waiting[granted] = 1'b0;
    if (discarding)
      return;
    for (int tag = 0; tag < 32; tag++)
      if (read_waiting[tag] && tag != int'(granted)) begin
        read_passed[tag]++;
        if (read_passed[tag] == READ_CLASSES + 1)
          fail($sformatf("read tag %0d waits while %0d other reads were granted since it was last presented",
                         tag, read_passed[tag]));
      end
  endtask

  task automatic count_passed_write(input logic [4:0] granted);
    write_waiting[granted] = 1'b0;
    if (discarding)
      return;
    for (int tag = 0; tag < 32; tag++)
      if (write_waiting[tag] && tag != int'(granted)) begin
        write_passed[tag]++;
        if (write_passed[tag] == WRITE_CLASSES + 1)
          fail($sformatf("write tag %0d waits while %0d other writes were granted since it was last presented",
                         tag, write_passed[tag]));
      end
  endtask

  // GRANTS
  task automatic issue_read(input logic [4:0] tag, input logic [47:0] address, input logic [3:0] length,
                            input logic header, input longint port_cycle);
    longint start;
    if (read_busy[tag])
      fail($sformatf("read tag %0d granted twice", tag));
    start = longint'(address);
    for (int other = 0; other < 32; other++)
      if (write_busy[other] && overlaps(start, 32 * (longint'(length) + 1), write_address[other], 16))
        fail($sformatf("read %h issued while write %h is outstanding", address, write_address[other]));
    mrd_gnt <= 1'b1;
    mrd_gnt_tag <= tag;
    count_passed_read(tag);
    last_read_grant = port_cycle;
    phase_reads++;
    read_busy[tag] = 1'b1;
    read_done[tag] = 1'b0;
    read_address[tag] = start;
    read_beats[tag] = int'(length) + 1;
    read_beat[tag] = 0;
    read_granted[tag] = port_cycle;
    read_ready[tag] = port_cycle + longint'(read_latency) + longint'(random_below(read_jitter + 1));
    read_error[tag] = (phase_reads == read_error_index);
    read_log_address.push_back(start);
    read_log_beats.push_back(int'(length) + 1);
    read_log_header.push_back(header);
    if (header)
      if (header_count.exists(start)) header_count[start]++;
      else header_count[start] = 1;
  endtask

  task automatic issue_write(input logic [4:0] tag, input logic [47:0] address, input logic [127:0] data,
                             input longint port_cycle);
    longint start;
    if (write_busy[tag])
      fail($sformatf("write tag %0d granted twice", tag));
    start = longint'(address);
    for (int other = 0; other < 32; other++)
      if (read_busy[other] && overlaps(read_address[other], 32 * read_beats[other], start, 16))
        fail($sformatf("write %h issued while read %h is outstanding", address, read_address[other]));
    mwr_gnt <= 1'b1;
    mwr_gnt_tag <= tag;
    count_passed_write(tag);
    last_write_grant = port_cycle;
    phase_writes++;
    write_busy[tag] = 1'b1;
    write_done[tag] = 1'b0;
    write_address[tag] = start;
    write_data[tag] = data;
    write_granted[tag] = port_cycle;
    write_ready[tag] = port_cycle + longint'(write_latency) + longint'(random_below(write_jitter + 1));
    write_error[tag] = (phase_writes == write_error_index);
    write_spill[tag] = !(start >= bitmap_base() && start < bitmap_end());
    write_log_address.push_back(start);
    if (write_spill[tag]) begin
      phase_spill_writes++;
      spill_outstanding++;
    end
    else
      written_line[start] = 1'b1;
  endtask

  task automatic grant_requests(input longint now);
    mrd_gnt <= 1'b0;
    mwr_gnt <= 1'b0;

    // delayed grants sampled one cycle earlier
    if (read_pending) begin
      read_pending = 1'b0;
      issue_read(read_pending_tag, read_pending_address, read_pending_length, read_pending_header, now + 1);
    end
    if (write_pending) begin
      write_pending = 1'b0;
      issue_write(write_pending_tag, write_pending_address, write_pending_data, now + 1);
    end

    // reads
    if (mrd_valid && now + longint'(grant_delay) >= last_read_grant + 4 && chance(grant_rate)) begin
      if (grant_delay == 1)
        issue_read(mrd_tag, mrd_addr, mrd_len, mrd_hdr, now + 1);
      else begin
        read_pending = 1'b1;
        read_pending_tag = mrd_tag;
        read_pending_address = mrd_addr;
        read_pending_length = mrd_len;
        read_pending_header = mrd_hdr;
      end
    end

    // writes, at most write_limit outstanding when it is set
    if (mwr_valid && now + longint'(grant_delay) >= last_write_grant + 4 && chance(grant_rate) &&
        (write_limit == 0 || writes_busy() + int'(write_pending) < write_limit)) begin
      if (grant_delay == 1)
        issue_write(mwr_tag, mwr_addr, mwr_data, now + 1);
      else begin
        write_pending = 1'b1;
        write_pending_tag = mwr_tag;
        write_pending_address = mwr_addr;
        write_pending_data = mwr_data;
      end
    end
  endtask

  // MEMORY RESPONSES
  task automatic retire_responses();
    for (int tag = 0; tag < 32; tag++) begin
      if (read_done[tag]) begin
        read_done[tag] = 1'b0;
        read_busy[tag] = 1'b0;
      end
      if (write_done[tag]) begin
        write_done[tag] = 1'b0;
        write_busy[tag] = 1'b0;
        if (write_spill[tag])
          spill_outstanding--;
      end
    end
  endtask

  task automatic drive_read_beat(input longint now);
    int candidates [$];
    int tag;
    longint address;
    mrs_valid <= 1'b0;
    mrs_last <= 1'b0;
    mrs_err <= 1'b0;
    if (read_current >= 0 && !read_busy[read_current])
      read_current = -1;
    if (read_current < 0 || (interleave != 0 && chance(30))) begin
      for (int other = 0; other < 32; other++)
        if (read_busy[other] && !read_done[other] && read_ready[other] <= now + 1)
          candidates.push_back(other);
      if (candidates.size() > 0)
        read_current = candidates[random_below(candidates.size())];
    end
    if (read_current < 0 || chance(read_gap))
      return;
    tag = read_current;
    address = read_address[tag] + 32 * read_beat[tag];
    mrs_valid <= 1'b1;
    mrs_tag <= 5'(tag);
    mrs_data <= {read_word(address + 24), read_word(address + 16), read_word(address + 8), read_word(address)};
    mrs_err <= read_error[tag];
    read_beat[tag]++;
    if (read_beat[tag] == read_beats[tag]) begin
      mrs_last <= 1'b1;
      read_done[tag] = 1'b1;
      read_current = -1;
    end
  endtask

  task automatic drive_write_response(input longint now);
    int candidates [$];
    int tag;
    mwb_valid <= 1'b0;
    mwb_err <= 1'b0;
    for (int other = 0; other < 32; other++)
      if (write_busy[other] && !write_done[other] && write_ready[other] <= now + 1)
        candidates.push_back(other);
    if (candidates.size() == 0)
      return;
    tag = candidates[random_below(candidates.size())];
    mwb_valid <= 1'b1;
    mwb_tag <= 5'(tag);
    mwb_err <= write_error[tag];

    // the write lands when its response is given, so a read issued early sees old data
    memory[write_address[tag]] = write_data[tag][63:0];
    memory[write_address[tag] + 8] = write_data[tag][127:64];
    write_done[tag] = 1'b1;
  endtask

  // REFERENCE PORTS
  task automatic move_references(input longint now);
    logic [47:0] reference;
    bit sent;
    xo_credit <= 1'b0;
    bi_valid <= 1'b0;
    sent = 1'b0;

    // credit pulse on the port last cycle is now usable by the slice
    if (credit_at_port) begin
      credit_at_port = 1'b0;
      credit_pulses_owed--;
    end

    // extractor output
    if (xo_valid) begin
      if (top_entries + credit_pulses_owed >= 4)
        fail($sformatf("xo_valid with no credit (queue %0d, credits owed %0d)", top_entries, credit_pulses_owed));
      if (!markable(xo_ref))
        fail($sformatf("unmarkable reference %h on xo", xo_ref));
      top_entries++;
      loop_queue.push_back(xo_ref);
      loop_ready.push_back(now + 2);
    end

    // bank credits
    if (bi_credit) begin
      bi_credits++;
      if (bi_credits > 4)
        fail("bi_credit returned more than four credits");
    end

    // one entry of the top queue or one injected reference per cycle
    if (discarding) begin
      inject_queue.delete();
      if (loop_queue.size() > 0) begin
        void'(loop_queue.pop_front());
        void'(loop_ready.pop_front());
        top_entries--;
        credit_pulses_owed++;
        credit_release.push_back(now + 1 + longint'(credit_delay));
      end
    end
    else if (inject_queue.size() > 0 && bi_credits > 0 && chance(send_rate)) begin
      reference = inject_queue.pop_front();
      bi_valid <= 1'b1;
      bi_ref <= reference;
      bi_credits--;
      phase_bi_sent++;
    end
    else if (loop_queue.size() > 0 && loop_ready[0] <= now + 1) begin
      reference = loop_queue[0];
      if (reference[12:10] != slice_id) begin
        if (foreign_count.exists(longint'(reference))) foreign_count[longint'(reference)]++;
        else foreign_count[longint'(reference)] = 1;
        sent = 1'b1;
      end
      else if (bi_credits > 0 && chance(send_rate)) begin
        bi_valid <= 1'b1;
        bi_ref <= reference;
        bi_credits--;
        phase_bi_sent++;
        sent = 1'b1;
      end
      if (sent) begin
        void'(loop_queue.pop_front());
        void'(loop_ready.pop_front());
        top_entries--;
        credit_pulses_owed++;
        credit_release.push_back(now + 1 + longint'(credit_delay));
      end
    end

    // credit return
    if (credit_release.size() > 0 && credit_release[0] <= now + 1) begin
      void'(credit_release.pop_front());
      xo_credit <= 1'b1;
      credit_at_port = 1'b1;
    end
  endtask

  // STATUS CHECKS
  task automatic check_status(input longint now);
    bit window;
    longint oldest;
    bit any_window;
    bit all_window;
    int index;
    int offset;
    if (scan_out != 2'b00)
      fail($sformatf("scan_out %b while scan_en is 0", scan_out));
    if (sts_spill_seen)
      fail("sts_spill_seen is 1 in revision a0");
    if (sts_marked) begin
      phase_marked++;
      if (sts_idle)
        fail("sts_idle in the cycle of sts_marked: a pushed object is seen as idle");
    end
    if (sts_tested)
      phase_tested++;
    phase_dropped += int'(sts_dropped);
    if (sts_idle && (any_read_busy() || any_write_busy()))
      for (int tag = 0; tag < 32; tag++)
        if (read_busy[tag] || write_busy[tag]) begin
          fail($sformatf("sts_idle while %s tag %0d (address %h, granted at %0d) is outstanding",
                         read_busy[tag] ? string'("read") : string'("write"), tag,
                         read_busy[tag] ? read_address[tag] : write_address[tag],
                         read_busy[tag] ? read_granted[tag] : write_granted[tag]));
          break;
        end
    if (sts_idle && (mrd_valid || mwr_valid || xo_valid))
      fail("sts_idle while a request or reference is presented");
    if (phase > 0 && now == phase_start_cycle + 8 && sts_error)
      fail("sts_error still set 8 cycles after start");
    if (sts_error && now >= phase_start_cycle + 8)
      error_seen = 1'b1;
    if (error_seen && !sts_error)
      fail("sts_error fell before the next start");
    if (drained_must_be_low && now >= drained_low_from && sts_drained)
      fail("sts_drained before any drain of this run");

    // the dirty lines that a drain still has to write back are writes in the slice
    if (drain_watch && sts_drained)
      drain_watch = 1'b0;
    if (drain_watch && now >= drain_cycle + DRAIN_TOLERANCE && sts_idle)
      fail($sformatf("sts_idle during the drain requested at cycle %0d, before sts_drained", drain_cycle));
    if (discarding && now >= abort_cycle + ABORT_TOLERANCE && (mrd_valid || mwr_valid || xo_valid))
      fail($sformatf("request or reference after abort (read %b write %b xo %b)", mrd_valid, mwr_valid, xo_valid));

    // sts_spilling against the spill window at the port, with a fixed latency tolerance
    window = (mwr_valid && inside_own_spill(longint'(mwr_addr), 16) &&
              !(longint'(mwr_addr) >= bitmap_base() && longint'(mwr_addr) < bitmap_end())) ||
             (spill_outstanding > 0);
    spill_window_history[int'(now % HISTORY)] = window;
    spill_status_history[int'(now % HISTORY)] = sts_spilling;
    // offsets of sts_spilling edges from the port window edges, for the log
    if (window && !spill_window_last)
      spill_window_rise = now;
    if (!window && spill_window_last)
      spill_window_fall = now;
    if (sts_spilling && !spill_status_last)
      spill_status_rise = now;
    if (!sts_spilling && spill_status_last)
      spill_status_fall = now;
    if ((sts_spilling && !spill_status_last) || (window && !spill_window_last))
      if (sts_spilling && window && spill_status_rise - spill_window_rise <= 2 * SPILL_TOLERANCE &&
          spill_window_rise - spill_status_rise <= 2 * SPILL_TOLERANCE) begin
        offset = int'(spill_status_rise - spill_window_rise);
        spill_rise_min = (offset < spill_rise_min) ? offset : spill_rise_min;
        spill_rise_max = (offset > spill_rise_max) ? offset : spill_rise_max;
      end
    if ((!sts_spilling && spill_status_last) || (!window && spill_window_last))
      if (!sts_spilling && !window && spill_status_fall - spill_window_fall <= 2 * SPILL_TOLERANCE &&
          spill_window_fall - spill_status_fall <= 2 * SPILL_TOLERANCE) begin
        offset = int'(spill_status_fall - spill_window_fall);
        spill_fall_min = (offset < spill_fall_min) ? offset : spill_fall_min;
        spill_fall_max = (offset > spill_fall_max) ? offset : spill_fall_max;
      end
    spill_window_last = window;
    spill_status_last = sts_spilling;
    oldest = now - 2 * SPILL_TOLERANCE;
    if (oldest >= spill_history_from) begin
      any_window = 1'b0;
      all_window = 1'b1;
      for (longint t = oldest; t <= now; t++) begin
        index = int'(t % HISTORY);
        any_window |= spill_window_history[index];
        all_window &= spill_window_history[index];
      end
      index = int'((oldest + SPILL_TOLERANCE) % HISTORY);
      if (spill_status_history[index] && !any_window)
        fail($sformatf("sts_spilling high at cycle %0d with no spill request or write outstanding within %0d cycles",
                       oldest + SPILL_TOLERANCE, SPILL_TOLERANCE));
      if (!spill_status_history[index] && all_window)
        fail($sformatf("sts_spilling low at cycle %0d inside a memory spill", oldest + SPILL_TOLERANCE));
    end
  endtask

  task automatic check_reset_outputs();
    if (mrd_valid || mwr_valid || xo_valid || bi_credit || sts_marked || sts_tested ||
        sts_dropped != 3'd0 || sts_spilling || sts_error || scan_out != 2'b00)
      fail($sformatf("an output is active in reset cycle %0d (read %b write %b xo %b bi_credit %b marked %b tested %b dropped %0d spilling %b error %b scan_out %b)",
                     reset_cycles, mrd_valid, mwr_valid, xo_valid, bi_credit, sts_marked, sts_tested, sts_dropped,
                     sts_spilling, sts_error, scan_out));
  endtask

  task automatic clear_transfers();
    for (int tag = 0; tag < 32; tag++) begin
      read_busy[tag] = 1'b0;
      read_done[tag] = 1'b0;
      write_busy[tag] = 1'b0;
      write_done[tag] = 1'b0;
      read_waiting[tag] = 1'b0;
      write_waiting[tag] = 1'b0;
    end
    drain_watch = 1'b0;
    read_shown = 1'b0;
    write_shown = 1'b0;
    read_grant_cycle = -8;
    write_grant_cycle = -8;
    read_current = -1;
    read_pending = 1'b0;
    write_pending = 1'b0;
    last_read_grant = -8;
    last_write_grant = -8;
    spill_outstanding = 0;
    inject_queue.delete();
    loop_queue.delete();
    loop_ready.delete();
    credit_release.delete();
    top_entries = 0;
    credit_pulses_owed = 0;
    credit_at_port = 1'b0;
    bi_credits = 4;
  endtask

  // MONITOR
  always @(posedge clk) begin : monitor
    longint now;
    now = cycle;
    cycle = cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      $finish;
    end
    if (!rst_n) begin
      reset_cycles++;
      error_seen = 1'b0;
      clear_transfers();
      discarding = 1'b0;
      spill_history_from = now + 1 + 2 * SPILL_TOLERANCE;
      spill_window_last = 1'b0;
      spill_status_last = 1'b0;
      spill_window_rise = -1000;
      spill_window_fall = -1000;
      spill_status_rise = -1000;
      spill_status_fall = -1000;
      mrd_gnt <= 1'b0;
      mwr_gnt <= 1'b0;
      mrs_valid <= 1'b0;
      mrs_last <= 1'b0;
      mrs_err <= 1'b0;
      mwb_valid <= 1'b0;
      mwb_err <= 1'b0;
      xo_credit <= 1'b0;
      bi_valid <= 1'b0;
      // the slice registers rst_n, so its outputs clear at the second edge of reset
      if (reset_cycles >= 3)
        check_reset_outputs();
    end
    else begin
      reset_cycles = 0;
      if ($isunknown({mrd_valid, mwr_valid, xo_valid, bi_credit, sts_idle, sts_drained, sts_spilling,
                      sts_spill_seen, sts_error, sts_marked, sts_tested, sts_dropped, scan_out}))
        fail("unknown value on a control output");
      if (mrd_valid)
        check_read_request(now);
      if (mwr_valid)
        check_write_request(now);
      note_presented(now);
      check_status(now);
      move_references(now);
      retire_responses();
      grant_requests(now);
      drive_read_beat(now);
      drive_write_response(now);
    end
    scan_in <= 2'(next_random());
  end

  // SCRIPT TASKS
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_timeout(input longint since, input string what);
    if (cycle - since > wait_limit) begin
      for (int tag = 0; tag < 32; tag++) begin
        if (read_busy[tag])
          $display("  read tag %0d address %h beats %0d sent %0d granted %0d", tag, read_address[tag],
                   read_beats[tag], read_beat[tag], read_granted[tag]);
        if (write_busy[tag])
          $display("  write tag %0d address %h granted %0d", tag, write_address[tag], write_granted[tag]);
      end
      fail($sformatf("timeout after %0d cycles waiting for %s (sent %0d tested %0d marked %0d reads out %0b writes out %0b loop %0d inject %0d idle %b)",
                     cycle - since, what, phase_bi_sent, phase_tested, phase_marked, any_read_busy(), any_write_busy(),
                     loop_queue.size(), inject_queue.size(), sts_idle));
      $finish;
    end
  endtask

  task automatic start_phase();
    phase++;
    phase_start_cycle = cycle;
    phase_marked = 0;
    phase_tested = 0;
    phase_dropped = 0;
    phase_bi_sent = 0;
    phase_reads = 0;
    phase_writes = 0;
    phase_spill_writes = 0;
    foreign_count.delete();
    header_count.delete();
    written_line.delete();
    read_log_address.delete();
    read_log_beats.delete();
    read_log_header.delete();
    write_log_address.delete();
    expect_marked = 0;
    expect_dropped = 0;
    expect_tested = 0;
    expect_spill = -1;
    expect_error = 0;
    expect_line.delete();
    expect_foreign.delete();
    expect_fill_address.delete();
    expect_fill_count.delete();
    expect_write_address.delete();
    expect_write_count.delete();
    spill_rise_min = 1000;
    spill_rise_max = -1000;
    spill_fall_min = 1000;
    spill_fall_max = -1000;
    discarding = 1'b0;
    error_seen = 1'b0;
    drained_must_be_low = 1'b1;
    drained_low_from = cycle + 8;
    drain_watch = 1'b0;
  endtask

  function automatic bit transfers_quiet();
    return inject_queue.size() == 0 && loop_queue.size() == 0 && credit_release.size() == 0 &&
           !any_read_busy() && !any_write_busy() && !read_pending && !write_pending &&
           !mrd_valid && !mwr_valid && !xo_valid && sts_idle;
  endfunction

  task automatic wait_quiet(input string what);
    int quiet;
    longint since;
    quiet = 0;
    since = cycle;
    while (quiet < QUIET_CYCLES) begin
      next_cycle();
      if (transfers_quiet() && (discarding || phase_bi_sent == phase_tested))
        quiet++;
      else
        quiet = 0;
      wait_timeout(since, what);
    end
  endtask

  task automatic wait_drained();
    longint since;
    int marked;
    int tested;
    since = cycle;
    while (!sts_drained) begin
      next_cycle();
      wait_timeout(since, "sts_drained");
    end
    if (any_write_busy())
      fail("sts_drained while a write is outstanding");
    marked = phase_marked;
    tested = phase_tested;
    repeat (SETTLE_CYCLES) begin
      next_cycle();
      if (mrd_valid || mwr_valid || xo_valid || !sts_idle || !sts_drained)
        fail($sformatf("activity after the drain finished (read %b write %b xo %b idle %b drained %b)",
                       mrd_valid, mwr_valid, xo_valid, sts_idle, sts_drained));
    end
    if (phase_marked != marked || phase_tested != tested)
      fail("sts_marked or sts_tested after the drain finished");
  endtask

  task automatic check_phase();
    int count;
    longint expected_object;
    logic [127:0] line;
    logic [127:0] expected;
    int lines_checked;
    bit allowed [longint];
    longint object;
    longint type_index;
    longint entry;
    longint references;
    longint beat_address;
    int stray;
    longint first_stray;

    // counts
    if (phase_marked != expect_marked)
      fail($sformatf("sts_marked pulses %0d, model %0d", phase_marked, expect_marked));
    if (phase_tested != expect_tested)
      fail($sformatf("sts_tested pulses %0d, model %0d", phase_tested, expect_tested));
    if (phase_bi_sent != expect_tested)
      fail($sformatf("references sent to the bank %0d, model %0d", phase_bi_sent, expect_tested));
    if (phase_dropped != expect_dropped)
      fail($sformatf("sts_dropped total %0d, model %0d", phase_dropped, expect_dropped));
    if (sts_error != expect_error[0])
      fail($sformatf("sts_error %b, expected %0d", sts_error, expect_error));

    // references sent to other slices
    foreach (expect_foreign[i]) begin
      if (foreign_count.exists(expect_foreign[i]))
        foreign_count[expect_foreign[i]]--;
      else
        foreign_count[expect_foreign[i]] = -1;
    end
    foreach (foreign_count[reference])
      if (foreign_count[reference] != 0)
        fail($sformatf("reference %h to another slice sent %0d times more than the model", reference, foreign_count[reference]));

    // bitmap lines and header reads
    lines_checked = 0;
    foreach (expect_line[address]) begin
      line = {read_word(address + 8), read_word(address)};
      expected = expect_line[address];
      lines_checked++;
      if (line != expected)
        fail($sformatf("bitmap line %h is %h, model %h", address, line, expected));
      for (int bit_index = 0; bit_index < 128; bit_index++)
        if (expected[bit_index]) begin
          expected_object = heap_base() + 1024 * ((address - bitmap_base()) >>> 4) + 8 * bit_index;
          expected_object = expected_object & ~longint'(31);
          if (header_count.exists(expected_object))
            header_count[expected_object]--;
          else
            header_count[expected_object] = -1;
        end
    end
    foreach (written_line[address])
      if (!expect_line.exists(address) && {read_word(address + 8), read_word(address)} != 128'd0)
        fail($sformatf("bitmap line %h is %h, model 0", address, {read_word(address + 8), read_word(address)}));
    foreach (header_count[address])
      if (header_count[address] != 0)
        fail($sformatf("header beat %h read %0d times more than the marked objects in it", address, header_count[address]));

    // Reference words are read only for a marked object, so every other read
    // beat holds reference words or the type entry of an object the model marks,
    // a bitmap line of this slice (checked at the request) or its own spill area.
    foreach (expect_line[line_address])
      for (int bit_index = 0; bit_index < 128; bit_index++)
        if (expect_line[line_address][bit_index]) begin
          object = heap_base() + 1024 * ((line_address - bitmap_base()) >>> 4) + 8 * bit_index;
          type_index = longint'(read_word(object) & 64'hffff_ffff);
          entry = (type_base() + 8 * type_index) & ADDRESS_MASK;
          references = longint'(read_word(entry) & 64'hffff);
          allowed[entry & ~longint'(31)] = 1'b1;
          for (longint word = object - 8 * references; word < object; word += 8)
            allowed[word & ADDRESS_MASK & ~longint'(31)] = 1'b1;
        end
    stray = 0;
    first_stray = 0;
    foreach (read_log_address[j])
      if (!read_log_header[j])
        for (int beat = 0; beat < read_log_beats[j]; beat++) begin
          beat_address = read_log_address[j] + 32 * beat;
          if (!overlaps(beat_address, 32, bitmap_base(), bitmap_end() - bitmap_base()) &&
              !inside_own_spill(beat_address, 32) && !allowed.exists(beat_address)) begin
            if (stray == 0)
              first_stray = beat_address;
            stray++;
          end
        end
    if (stray != 0)
      fail($sformatf("%0d read beats (first %h) hold no reference word or type entry of a marked object", stray, first_stray));

    // fills and write-backs of chosen lines
    foreach (expect_fill_address[i]) begin
      count = 0;
      foreach (read_log_address[j])
        if (overlaps(read_log_address[j], 32 * read_log_beats[j], expect_fill_address[i], 16))
          count++;
      if (expect_fill_count[i][32] ? count < int'(expect_fill_count[i][31:0]) : count != int'(expect_fill_count[i][31:0]))
        fail($sformatf("line %h read %0d times, expected %s%0d", expect_fill_address[i], count,
                       expect_fill_count[i][32] ? "at least " : "", expect_fill_count[i][31:0]));
    end
    foreach (expect_write_address[i]) begin
      count = 0;
      foreach (write_log_address[j])
        if (write_log_address[j] == expect_write_address[i])
          count++;
      if (expect_write_count[i][32] ? count < int'(expect_write_count[i][31:0]) : count != int'(expect_write_count[i][31:0]))
        fail($sformatf("line %h written %0d times, expected %s%0d", expect_write_address[i], count,
                       expect_write_count[i][32] ? "at least " : "", expect_write_count[i][31:0]));
    end

    // memory spill
    if (expect_spill == 1 && phase_spill_writes == 0)
      fail("no stack spill to memory in a case built to spill");
    if (expect_spill == 0 && phase_spill_writes != 0)
      fail($sformatf("%0d spill writes in a case that must not spill", phase_spill_writes));

    $display("phase %0d %s: %0d cycles, marked %0d, tested %0d, dropped %0d, foreign %0d, lines %0d, reads %0d, writes %0d, spill writes %0d",
             phase, step_name, cycle - phase_start_cycle, phase_marked, phase_tested, phase_dropped,
             expect_foreign.size(), lines_checked, phase_reads, phase_writes, phase_spill_writes);
    if (phase_spill_writes != 0)
      $display("phase %0d sts_spilling offsets from the port window: rise %0d..%0d, fall %0d..%0d cycles",
               phase, spill_rise_min, spill_rise_max, spill_fall_min, spill_fall_max);
  endtask

  // SCRIPT
  initial begin : script_runner
    logic [7:0]  op;
    logic [55:0] argument;
    logic [63:0] data;
    longint      since;
    longint      address;
    int          entry;
    realtime     clock_edge;

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload_a";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 1000000;
    if (!$value$plusargs("wait_limit=%d", wait_limit))
      wait_limit = 100000;
    case_path = {"tests/cases/slice/", test_name, ".hex"};
    for (int i = 0; i < CASE_ENTRIES; i++)
      script[i] = 128'd0;
    $readmemh(case_path, script);
    random_state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
    void'(next_random());

    // bench defaults
    read_latency = 200;
    read_jitter = 20;
    write_latency = 200;
    write_jitter = 20;
    interleave = 0;
    read_gap = 0;
    grant_rate = 100;
    grant_delay = 1;
    credit_delay = 0;
    send_rate = 100;
    read_error_index = 0;
    write_error_index = 0;
    write_limit = 0;
    for (int i = 0; i < 12; i++)
      cfg_copy[i] = 32'd0;
    cfg_copy[11] = 32'd16;
    cycle = 0;
    failures = 0;
    phase = 0;
    step_name = "reset";
    reset_cycles = 0;
    drained_must_be_low = 1'b0;
    error_seen = 1'b0;
    phase_start_cycle = 0;
    spill_history_from = 1 << 30;
    clear_transfers();
    discarding = 1'b0;

    // inputs at reset
    rst_n = 1'b0;
    slice_id = 3'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 2'b00;
    cfg_we = 1'b0;
    cfg_addr = 4'd0;
    cfg_wdata = 32'd0;
    ctl_start = 1'b0;
    ctl_abort = 1'b0;
    ctl_drain = 1'b0;
    mrd_gnt = 1'b0;
    mrd_gnt_tag = 5'd0;
    mwr_gnt = 1'b0;
    mwr_gnt_tag = 5'd0;
    mrs_valid = 1'b0;
    mrs_tag = 5'd0;
    mrs_data = 256'd0;
    mrs_last = 1'b0;
    mrs_err = 1'b0;
    mwb_valid = 1'b0;
    mwb_tag = 5'd0;
    mwb_err = 1'b0;
    xo_credit = 1'b0;
    bi_valid = 1'b0;
    bi_ref = 48'd0;

    if (script[0][127:120] == OP_END) begin
      fail($sformatf("no case file %s", case_path));
      $finish;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // a time precision coarser than the half period would silently change the clock
    @(negedge clk);
    clock_edge = $realtime;
    @(negedge clk);
    if ($realtime - clock_edge > 1.01 * period_ns * 1ns || $realtime - clock_edge < 0.99 * period_ns * 1ns) begin
      fail($sformatf("clock period is %0.3f time units, %0.3f requested: the time precision is too coarse",
                     $realtime - clock_edge, period_ns * 1ns));
      $finish;
    end

    entry = 0;
    forever begin
      op = script[entry][127:120];
      argument = script[entry][119:64];
      data = script[entry][63:0];
      entry++;
      case (op)
        OP_END:
          break;

        OP_CFG: begin
          cfg_we = 1'b1;
          cfg_addr = argument[3:0];
          cfg_wdata = data[31:0];
          if (argument[3:0] < 4'd12)
            cfg_copy[argument[3:0]] = data[31:0];
          next_cycle();
          cfg_we = 1'b0;
        end

        OP_MEM:
          memory[longint'(argument)] = data;

        OP_SET:
          case (int'(argument))
            SET_SLICE_ID:      slice_id = data[2:0];
            SET_READ_LATENCY:  read_latency = int'(data);
            SET_READ_JITTER:   read_jitter = int'(data);
            SET_WRITE_LATENCY: write_latency = int'(data);
            SET_WRITE_JITTER:  write_jitter = int'(data);
            SET_INTERLEAVE:    interleave = int'(data);
            SET_READ_GAP:      read_gap = int'(data);
            SET_GRANT_RATE:    grant_rate = int'(data);
            SET_GRANT_DELAY:   grant_delay = int'(data);
            SET_CREDIT_DELAY:  credit_delay = int'(data);
            SET_SEND_RATE:     send_rate = int'(data);
            SET_READ_ERROR:    read_error_index = int'(data);
            SET_WRITE_ERROR:   write_error_index = int'(data);
            SET_WRITE_LIMIT:   write_limit = int'(data);
            default:           fail($sformatf("unknown setting %0d", argument));
          endcase

        OP_START: begin
          // configuration takes effect within three cycles of its write
          repeat (4)
            next_cycle();
          start_phase();
          spill_history_from = cycle + 2 * SPILL_TOLERANCE + 2;
          ctl_start = 1'b1;
          next_cycle();
          ctl_start = 1'b0;
        end

        OP_INJECT:
          inject_queue.push_back(argument[47:0]);

        OP_GAP:
          repeat (int'(data))
            next_cycle();

        OP_WAIT_TESTED: begin
          since = cycle;
          do begin
            next_cycle();
            wait_timeout(since, "tests of the injected references");
          end while (inject_queue.size() != 0 || loop_queue.size() != 0 || phase_bi_sent != phase_tested);
        end

        OP_WAIT_MARKED: begin
          since = cycle;
          while (phase_marked < int'(data)) begin
            next_cycle();
            wait_timeout(since, "marked objects");
          end
        end

        OP_QUIET:
          wait_quiet("an idle slice with nothing in flight");

        OP_DRAIN: begin
          drained_must_be_low = 1'b0;
          drain_watch = 1'b1;
          drain_cycle = cycle;
          ctl_drain = 1'b1;
          next_cycle();
          ctl_drain = 1'b0;
        end

        OP_WAIT_DRAINED:
          wait_drained();

        OP_CHECK:
          check_phase();

        OP_ABORT: begin
          $display("cycle %0d: abort", cycle);
          discarding = 1'b1;
          abort_cycle = cycle;
          drained_must_be_low = 1'b0;
          drain_watch = 1'b0;
          for (int tag = 0; tag < 32; tag++) begin
            read_waiting[tag] = 1'b0;
            write_waiting[tag] = 1'b0;
          end
          // sts_spilling ends with the abort; checked again from the next start
          spill_history_from = 1 << 30;
          ctl_abort = 1'b1;
          next_cycle();
          ctl_abort = 1'b0;
          wait_quiet("an idle slice after abort");
          if (bi_credits != 4)
            fail($sformatf("%0d bank credits held after abort, expected 4", bi_credits));
          $display("phase %0d %s: aborted at cycle %0d after %0d marked, idle at %0d",
                   phase, step_name, abort_cycle, phase_marked, cycle);
        end

        OP_RESET: begin
          rst_n = 1'b0;
          drained_must_be_low = 1'b0;
          drain_watch = 1'b0;
          repeat (int'(data))
            next_cycle();
          for (int i = 0; i < 12; i++)
            cfg_copy[i] = 32'd0;
          cfg_copy[11] = 32'd16;
          rst_n = 1'b1;

          // rst_n enters a flop in the slice, so the next operation falls in the
          // first cycle whose inputs the slice takes: the second after the rise
          next_cycle();
        end

        OP_CLEAR: begin
          for (longint offset = 0; offset < longint'(data); offset += 8) begin
            address = longint'(argument) + offset;
            if (memory.exists(address))
              memory.delete(address);
          end
        end

        OP_WAIT_SPILL: begin
          since = cycle;
          while (phase_spill_writes == 0) begin
            next_cycle();
            wait_timeout(since, "a spill to memory");
          end
        end

        OP_WAIT_ERROR: begin
          since = cycle;
          while (!error_seen) begin
            next_cycle();
            if (cycle - since > longint'(data)) begin
              fail($sformatf("no sts_error within %0d cycles", data));
              $finish;
            end
          end
          $display("cycle %0d: sts_error", cycle);
        end

        OP_NOTE: begin
          step_name = label({argument, data});
          $display("cycle %0d: %s", cycle, step_name);
        end

        OP_EXP_MARKED:
          expect_marked = int'(data);

        OP_EXP_DROPPED:
          expect_dropped = int'(data);

        OP_EXP_TESTED:
          expect_tested = int'(data);

        OP_EXP_FOREIGN:
          expect_foreign.push_back(longint'(argument));

        OP_EXP_LINE_LOW: begin
          address = longint'(argument);
          if (!expect_line.exists(address))
            expect_line[address] = 128'd0;
          expect_line[address][63:0] = data;
        end

        OP_EXP_LINE_HIGH: begin
          address = longint'(argument);
          if (!expect_line.exists(address))
            expect_line[address] = 128'd0;
          expect_line[address][127:64] = data;
        end

        OP_EXP_FILLS: begin
          expect_fill_address.push_back(longint'(argument));
          expect_fill_count.push_back(longint'(data));
        end

        OP_EXP_WRITES: begin
          expect_write_address.push_back(longint'(argument));
          expect_write_count.push_back(longint'(data));
        end

        OP_EXP_SPILL:
          expect_spill = int'(data);

        OP_EXP_ERROR:
          expect_error = int'(data);

        default: begin
          fail($sformatf("unknown operation %h at entry %0d", op, entry - 1));
          $finish;
        end
      endcase
    end

    if (failures == 0) begin
      $display("test %s: %0d phases, %0d cycles", test_name, phase, cycle);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
