`timescale 1ns / 1ps

module mte_top_tb_axi_checker
  import mte_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [8:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         rvalid,
  input  logic         rready,
  input  logic [8:0]   rid,
  input  logic         rlast,

  input  logic         awvalid,
  input  logic         awready,
  input  logic [8:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [8:0]   bid,

  input  logic         bar_ready,
  input  logic [47:0]  bitmap_base,   // first line of the heap's bitmap
  input  logic [47:0]  bitmap_end,    // one past its last line
  input  logic [47:0]  spill_base,
  input  logic [31:0]  spill_size,
  input  logic         quiet          // no AR or AW may be issued
);

  typedef struct packed {
    logic        owned;              // the burst holds a bitmap line of its source
    logic [43:0] line;
  } read_record_t;

  // TRACKING
  int unsigned  low_cycles = 0;
  int unsigned  high_cycles = 0;
  bit           reset_seen = 0;
  bit           previous_ok = 0;
  logic         previous_arvalid, previous_arready, previous_awvalid, previous_awready;
  logic         previous_wvalid, previous_wready;
  logic [8:0]   previous_arid, previous_awid;
  logic [47:0]  previous_araddr, previous_awaddr;
  logic [7:0]   previous_arlen;
  logic [255:0] previous_wdata;
  logic [31:0]  previous_wstrb;
  logic         previous_wlast;

  int unsigned  reads_out [logic [43:0]];
  int unsigned  writes_out [logic [43:0]];
  int unsigned  read_ids [logic [8:0]];
  read_record_t read_records [logic [8:0]][$];
  logic [43:0]  write_records [logic [8:0]][$];
  logic [47:0]  unpaired_addresses [$];
  logic [255:0] unpaired_data [$];
  logic [31:0]  unpaired_strobes [$];

  // areas that a run may read, set by set_layout
  logic [47:0]  heap_low = '0;           // lowest reference word of an object in the heap
  logic [47:0]  heap_high = '0;
  logic [47:0]  type_low = '0;
  logic [47:0]  root_low = '0;
  logic [47:0]  root_high = '0;
  logic [47:0]  type_once_low = '0;      // type beats that each slice reads at most once
  logic [47:0]  type_once_high = '0;
  logic [47:0]  progress_first = '0;     // read before the last read of the progress area
  logic [47:0]  progress_low = '0;
  logic [47:0]  progress_high = '0;

  // per-run statistics, cleared by new_run
  longint       cycle = 0;
  int unsigned  fills [logic [43:0]];
  int unsigned  type_reads [logic [46:0]];
  int unsigned  ar_count = 0;
  int unsigned  aw_count = 0;
  int unsigned  spill_writes = 0;
  int unsigned  spill_reads = 0;
  int unsigned  bitmap_writes = 0;
  int unsigned  spill_writes_by [8] = '{default: 0};
  longint       progress_first_cycle = 0;
  longint       progress_last_cycle = 0;

  function automatic void new_run();
    fills.delete();
    type_reads.delete();
    ar_count = 0;
    aw_count = 0;
    spill_writes = 0;
    spill_reads = 0;
    bitmap_writes = 0;
    spill_writes_by = '{default: 0};
    progress_first_cycle = 0;
    progress_last_cycle = 0;
  endfunction

  // Objects lie in the heap with up to 65,535 reference words below them;
  // type entries follow TYPE_BASE for any 32-bit type.
  function automatic void set_layout(logic [47:0] heap_base, logic [47:0] heap_limit, logic [47:0] type_base,
                                     logic [47:0] root_base, logic [31:0] root_count, logic [47:0] once_low,
                                     logic [47:0] once_high, logic [47:0] first, logic [47:0] low,
                                     logic [47:0] high);
    heap_low = ({heap_base[47:13], 13'h0} - 48'(8 * 65535)) & ~48'd31;
    heap_high = {heap_limit[47:13], 13'h0};
    type_low = {type_base[47:5], 5'h0};
    root_low = {root_base[47:5], 5'h0};
    root_high = root_low + ((48'(root_count) * 8 + 48'd31) & ~48'd31);
    type_once_low = ({type_base[47:3], 3'h0} + 8 * once_low) & ~48'd31;
    type_once_high = {type_base[47:3], 3'h0} + 8 * once_high;
    progress_first = first;
    progress_low = low;
    progress_high = high;
  endfunction

  function automatic bit in_area(logic [47:0] first, logic [47:0] last, logic [47:0] low, logic [47:0] high);
    return first >= low && last < high;
  endfunction

  // A read inside one of the run's areas; the engine has no reason to read
  // anything else
  function automatic bit read_expected(logic [47:0] first, logic [47:0] last);
    return in_area(first, last, bitmap_base & ~48'd31, (bitmap_end + 48'd31) & ~48'd31)
        || (spill_size != 0
            && in_area(first, last, spill_base & ~48'd31, (spill_base + 48'(spill_size) * 8 + 48'd31) & ~48'd31))
        || in_area(first, last, root_low, root_high)
        || (first >= type_low && {1'b0, last} < {1'b0, type_low} + 49'h8_0000_0000)
        || in_area(first, last, heap_low, heap_high);
  endfunction

  // A type beat read twice by one slice in the window of types that are four
  // apart and share bits 6:0 with no other type of the case
  function automatic int unsigned type_reads_repeated();
    int unsigned repeated;
    repeated = 0;
    foreach (type_reads[key]) if (type_reads[key] > 1) repeated++;
    return repeated;
  endfunction

  function automatic int unsigned fill_count(logic [47:0] line_address);
    if (!fills.exists(line_address[47:4])) return 0;
    return fills[line_address[47:4]];
  endfunction

  function automatic bit in_bitmap(logic [47:0] address);
    return address >= bitmap_base && address < bitmap_end;
  endfunction

  function automatic logic [3:0] line_owner(logic [47:0] address);
    logic [47:0] line_index;
    line_index = (address - bitmap_base) >> 4;
    return {1'b0, line_index[2:0]};
  endfunction

  function automatic string hex48(logic [47:0] value);
    return $sformatf("0x%012h", value);
  endfunction

  function automatic void forget();
    reads_out.delete();
    writes_out.delete();
    read_ids.delete();
    read_records.delete();
    write_records.delete();
    unpaired_addresses.delete();
    unpaired_data.delete();
    unpaired_strobes.delete();
  endfunction

  // READ ADDRESS
  function automatic void check_read();
    logic [47:0]  unit_address;
    read_record_t record;
    logic [3:0]   source;
    source = arid[8:5];
    ar_count++;
    if (quiet) bench_fail($sformatf("AR to %s issued while the engine is stopped", hex48(araddr)));
    if (arlen > 8'd15) bench_fail($sformatf("arlen %0d above 15", arlen));
    if (araddr[4:0] != 5'd0) bench_fail($sformatf("araddr %s not 32-byte aligned", hex48(araddr)));
    if (32'(araddr[11:0]) + 32 * (32'(arlen) + 1) > 32'd4096)
      bench_fail($sformatf("read burst at %s of %0d beats crosses 4 KB", hex48(araddr), arlen + 1));
    if (source > 4'd8) bench_fail($sformatf("arid 0x%03h has source %0d", arid, source));
    if (source < 4'd8 && read_ids.exists(arid) && read_ids[arid] > 0)
      bench_fail($sformatf("arid 0x%03h reused while a read with it is outstanding", arid));
    if (spill_size != 0 && araddr >= spill_base && araddr < spill_base + 48'(spill_size) * 8) spill_reads++;
    if (heap_high != 0 && !read_expected(araddr, araddr + 48'(32 * (int'(arlen) + 1)) - 1))
      bench_fail($sformatf("read of %0d beats at %s from source %0d lies outside the run's areas", arlen + 1,
                           hex48(araddr), source));
    if (source < 4'd8 && araddr >= type_once_low && araddr < type_once_high) begin
      if (type_reads.exists({source, araddr[47:5]})) type_reads[{source, araddr[47:5]}]++;
      else type_reads[{source, araddr[47:5]}] = 1;
    end
    if (progress_first != 0 && araddr == progress_first && progress_first_cycle == 0) progress_first_cycle = cycle;
    if (progress_first != 0 && araddr < progress_high && araddr + 48'(32 * (int'(arlen) + 1)) > progress_low)
      progress_last_cycle = cycle;

    // bitmap line of the reading slice (DR-5)
    record = '0;
    for (int u = 0; u < 2 * (int'(arlen[3:0]) + 1); u++) begin
      unit_address = araddr + 48'(16 * u);
      if (in_bitmap(unit_address) && line_owner(unit_address) == source) begin
        if (record.owned) bench_fail($sformatf("read burst at %s holds two bitmap lines of slice %0d", hex48(araddr), source));
        record.owned = 1'b1;
        record.line = unit_address[47:4];
      end
    end
    if (record.owned) begin
      if (writes_out.exists(record.line) && writes_out[record.line] > 0)
        bench_fail($sformatf("read of bitmap line %s while a write to it is outstanding (DR-5)", hex48({record.line, 4'h0})));
      if (reads_out.exists(record.line)) reads_out[record.line]++;
      else reads_out[record.line] = 1;
      if (fills.exists(record.line)) fills[record.line]++;
      else fills[record.line] = 1;
    end
    read_records[arid].push_back(record);
    if (read_ids.exists(arid)) read_ids[arid]++;
    else read_ids[arid] = 1;
  endfunction

  function automatic void finish_read();
    read_record_t record;
    if (!read_records.exists(rid) || read_records[rid].size() == 0)
      bench_fail($sformatf("read data with rid 0x%03h and no read outstanding", rid));
    record = read_records[rid].pop_front();
    read_ids[rid]--;
    if (record.owned) reads_out[record.line]--;
  endfunction

  // WRITE ADDRESS AND DATA
  function automatic void check_write_address();
    logic [3:0]  source;
    logic [47:0] area;
    source = awid[8:5];
    aw_count++;
    if (quiet) bench_fail($sformatf("AW to %s issued while the engine is stopped", hex48(awaddr)));
    if (awaddr[3:0] != 4'd0) bench_fail($sformatf("awaddr %s not 16-byte aligned", hex48(awaddr)));
    if (source > 4'd7) bench_fail($sformatf("awid 0x%03h has source %0d", awid, source));
    area = spill_base + 48'(source) * 48'(spill_size);
    if (in_bitmap(awaddr)) begin
      if (line_owner(awaddr) != source)
        bench_fail($sformatf("slice %0d writes bitmap line %s of slice %0d", source, hex48(awaddr), line_owner(awaddr)));
      if (reads_out.exists(awaddr[47:4]) && reads_out[awaddr[47:4]] > 0)
        bench_fail($sformatf("write of bitmap line %s while a read of it is outstanding (DR-5)", hex48(awaddr)));
      if (writes_out.exists(awaddr[47:4])) writes_out[awaddr[47:4]]++;
      else writes_out[awaddr[47:4]] = 1;
      bitmap_writes++;
    end else if (spill_size != 0 && awaddr >= area && awaddr < area + 48'(spill_size)) begin
      spill_writes++;
      spill_writes_by[source[2:0]]++;
    end else begin
      bench_fail($sformatf("slice %0d writes %s outside the bitmap and its spill area", source, hex48(awaddr)));
    end
    write_records[awid].push_back(awaddr[47:4]);
    unpaired_addresses.push_back(awaddr);
  endfunction

  function automatic void pair_writes();
    logic [47:0]  address;
    logic [255:0] data;
    logic [31:0]  strobe;
    while (unpaired_addresses.size() > 0 && unpaired_data.size() > 0) begin
      address = unpaired_addresses.pop_front();
      data = unpaired_data.pop_front();
      strobe = unpaired_strobes.pop_front();
      if (strobe != (address[4] ? 32'hFFFF_0000 : 32'h0000_FFFF))
        bench_fail($sformatf("wstrb 0x%08h for awaddr %s", strobe, hex48(address)));
      if (data[255:128] != data[127:0])
        bench_fail($sformatf("write to %s has different halves", hex48(address)));
    end
  endfunction

  function automatic void finish_write();
    logic [43:0] line;
    if (!write_records.exists(bid) || write_records[bid].size() == 0)
      bench_fail($sformatf("write response with bid 0x%03h and no write outstanding", bid));
    line = write_records[bid].pop_front();
    if (writes_out.exists(line) && writes_out[line] > 0) writes_out[line]--;
  endfunction

  // CHECKS EACH CYCLE
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_cycles++;
      high_cycles = 0;
      if (low_cycles >= 8) reset_seen = 1;
      forget();
    end else begin
      high_cycles++;
      low_cycles = 0;
    end

    // ready levels in and out of core reset
    if (low_cycles >= 8 && (rready !== 1'b0 || bready !== 1'b0 || bar_ready !== 1'b0))
      bench_fail($sformatf("rready %b bready %b bar_ready %b in core reset", rready, bready, bar_ready));
    if (reset_seen && high_cycles >= 16 && (rready !== 1'b1 || bready !== 1'b1))
      bench_fail($sformatf("rready %b bready %b outside core reset", rready, bready));

    if (reset_seen && rst_n) begin

      // valid held until ready, payload stable
      if (previous_ok && previous_arvalid && !previous_arready
          && (arvalid !== 1'b1 || arid !== previous_arid || araddr !== previous_araddr || arlen !== previous_arlen))
        bench_fail("AR valid or payload changed before arready");
      if (previous_ok && previous_awvalid && !previous_awready
          && (awvalid !== 1'b1 || awid !== previous_awid || awaddr !== previous_awaddr))
        bench_fail("AW valid or payload changed before awready");
      if (previous_ok && previous_wvalid && !previous_wready
          && (wvalid !== 1'b1 || wdata !== previous_wdata || wstrb !== previous_wstrb || wlast !== previous_wlast))
        bench_fail("W valid or payload changed before wready");
      if (arvalid === 1'bx || awvalid === 1'bx || wvalid === 1'bx)
        bench_fail("unknown AXI valid outside reset");

      // handshakes
      if (arvalid && arready) check_read();
      if (rvalid && rready && rlast) finish_read();
      if (awvalid && awready) check_write_address();
      if (wvalid && wready) begin
        if (wlast !== 1'b1) bench_fail("wlast is 0");
        unpaired_data.push_back(wdata);
        unpaired_strobes.push_back(wstrb);
      end
      pair_writes();
      if (bvalid && bready) finish_write();
    end

    previous_ok = reset_seen && rst_n;
    previous_arvalid = arvalid;
    previous_arready = arready;
    previous_arid = arid;
    previous_araddr = araddr;
    previous_arlen = arlen;
    previous_awvalid = awvalid;
    previous_awready = awready;
    previous_awid = awid;
    previous_awaddr = awaddr;
    previous_wvalid = wvalid;
    previous_wready = wready;
    previous_wdata = wdata;
    previous_wstrb = wstrb;
    previous_wlast = wlast;
  end

endmodule
