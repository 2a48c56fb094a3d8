`timescale 1ns / 1ps

module mte_top_tb_memory
  import mte_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [8:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [8:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [8:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [8:0]   bid,
  output logic [1:0]   bresp
);

  typedef struct packed {
    logic [63:0] earliest;   // acceptance plus the base latency
    logic [63:0] due;        // earliest plus jitter
    logic [8:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
    logic [31:0] poison;     // 16-byte units that had a write in flight at acceptance
    logic [1:0]  resp;
    logic        held;       // inside the hold window when accepted
  } read_t;

  typedef struct packed {
    logic [63:0]  earliest;
    logic [63:0]  due;
    logic [8:0]   id;
    logic [47:0]  addr;
    logic [255:0] data;
    logic [31:0]  strb;
    logic [1:0]   resp;
  } write_t;

  typedef struct packed {
    logic [8:0]  id;
    logic [47:0] addr;
  } write_address_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
  } write_data_t;

  // SETTINGS
  int unsigned read_latency = 200;
  int unsigned write_latency = 200;
  int unsigned read_jitter = 0;
  int unsigned write_jitter = 0;
  int unsigned arready_percent = 100;
  int unsigned awready_percent = 100;
  int unsigned wready_percent = 100;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // error injection, each used once
  bit          read_error_armed = 0;
  logic [47:0] read_error_address = '0;
  logic [1:0]  read_error_resp = RESP_SLVERR;
  bit          write_error_armed = 0;
  logic [1:0]  write_error_resp = RESP_SLVERR;

  // reads accepted in the window wait until hold_active falls
  bit          hold_active = 0;
  logic [47:0] hold_low = '0;
  logic [47:0] hold_high = '0;

  // STATE
  logic [255:0]   store [logic [42:0]];
  int unsigned    pending_units [logic [43:0]];
  read_t          reads [$];
  write_address_t write_addresses [$];
  write_data_t    write_beats [$];
  write_t         writes [$];
  read_t          burst;
  bit             burst_active = 0;
  int unsigned    beat = 0;
  logic [63:0]    cycle = 0;
  int unsigned    read_count = 0;
  int unsigned    write_count = 0;

  function automatic int unsigned random_below(int unsigned bound);
    random_state = xorshift(random_state);
    return (bound == 0) ? 0 : int'(random_state[40:9] % bound);
  endfunction

  // IMAGE ACCESS FROM THE BENCH
  function automatic void clear();
    store.delete();
  endfunction

  function automatic void write_word(logic [47:0] address, logic [63:0] value);
    logic [255:0] line;
    line = '0;
    if (store.exists(address[47:5])) line = store[address[47:5]];
    line[64 * address[4:3] +: 64] = value;
    store[address[47:5]] = line;
  endfunction

  function automatic logic [63:0] read_word(logic [47:0] address);
    logic [255:0] line;
    line = '0;
    if (store.exists(address[47:5])) line = store[address[47:5]];
    return line[64 * address[4:3] +: 64];
  endfunction

  function automatic logic [127:0] read_line(logic [47:0] address);
    logic [255:0] line;
    line = '0;
    if (store.exists(address[47:5])) line = store[address[47:5]];
    return address[4] ? line[255:128] : line[127:0];
  endfunction

  function automatic void write_line(logic [47:0] address, logic [127:0] value);
    logic [255:0] line;
    line = '0;
    if (store.exists(address[47:5])) line = store[address[47:5]];
    if (address[4]) line[255:128] = value;
    else            line[127:0] = value;
    store[address[47:5]] = line;
  endfunction

  function automatic int unsigned held_count();
    int unsigned count;
    count = 0;
    foreach (reads[i]) if (reads[i].held) count++;
    return count;
  endfunction

  function automatic int unsigned outstanding();
    return reads.size() + int'(burst_active) + write_addresses.size() + writes.size() + int'(bvalid);
  endfunction

  // RESPONSE DATA
  function automatic logic [255:0] beat_data(read_t request, int unsigned index);
    logic [42:0]  key;
    logic [255:0] data;
    key = request.addr[47:5] + 43'(index);
    data = '0;
    if (store.exists(key)) data = store[key];
    if (index < 16 && request.poison[2 * index]) data[127:0] = '1;
    if (index < 16 && request.poison[2 * index + 1]) data[255:128] = '1;
    return data;
  endfunction

  function automatic void apply(write_t request);
    logic [255:0] line;
    line = '0;
    if (store.exists(request.addr[47:5])) line = store[request.addr[47:5]];
    for (int i = 0; i < 32; i++) begin
      if (request.strb[i]) line[8 * i +: 8] = request.data[8 * i +: 8];
    end
    store[request.addr[47:5]] = line;
    if (pending_units.exists(request.addr[47:4])) begin
      pending_units[request.addr[47:4]]--;
      if (pending_units[request.addr[47:4]] == 0) pending_units.delete(request.addr[47:4]);
    end
  endfunction

  // ACCEPT
  function automatic void accept_read();
    read_t       request;
    logic [47:0] unit;
    request.id = arid;
    request.addr = araddr;
    request.len = arlen;
    request.earliest = cycle + 64'(read_latency);
    request.due = request.earliest + 64'(random_below(read_jitter + 1));
    request.poison = '0;
    request.resp = RESP_OKAY;
    request.held = hold_active && araddr >= hold_low && araddr < hold_high;
    for (int u = 0; u < 32 && u < 2 * (int'(arlen) + 1); u++) begin
      unit = {4'h0, araddr[47:4]} + 48'(u);
      if (pending_units.exists(unit[43:0])) request.poison[u] = 1'b1;
    end
    if (read_error_armed
        && read_error_address[47:5] >= araddr[47:5]
        && read_error_address[47:5] <= araddr[47:5] + 43'(arlen)) begin
      request.resp = read_error_resp;
      read_error_armed = 0;
    end
    reads.push_back(request);
    read_count++;
  endfunction

  function automatic void join_writes();
    write_t request;
    while (write_addresses.size() > 0 && write_beats.size() > 0) begin
      request.id = write_addresses[0].id;
      request.addr = write_addresses[0].addr;
      request.data = write_beats[0].data;
      request.strb = write_beats[0].strb;
      request.earliest = cycle + 64'(write_latency);
      request.due = request.earliest + 64'(random_below(write_jitter + 1));
      request.resp = RESP_OKAY;
      if (write_error_armed) begin
        request.resp = write_error_resp;
        write_error_armed = 0;
      end
      void'(write_addresses.pop_front());
      void'(write_beats.pop_front());
      writes.push_back(request);
      write_count++;
    end
  endfunction

  // SELECT: oldest of each ID only, then a random one of those that are due
  function automatic int pick_read();
    bit [511:0] seen;
    int         candidates [$];
    seen = '0;
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].earliest > cycle) break;
      if (!seen[reads[i].id]) begin
        seen[reads[i].id] = 1'b1;
        if (reads[i].held && hold_active) continue;
        if (reads[i].due <= cycle) candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic int pick_write();
    bit [511:0] seen;
    int         candidates [$];
    seen = '0;
    for (int i = 0; i < writes.size(); i++) begin
      if (writes[i].earliest > cycle) break;
      if (!seen[writes[i].id]) begin
        seen[writes[i].id] = 1'b1;
        if (writes[i].due <= cycle) candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  // CHANNELS
  // The mesh stop resets with rst_n: every transaction in flight is abandoned.
  always @(posedge clk) begin
    int pick;
    cycle <= cycle + 1;
    if (!rst_n) begin
      reads.delete();
      write_addresses.delete();
      write_beats.delete();
      writes.delete();
      pending_units.delete();
      burst_active = 0;
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
    end else begin

      // requests
      if (arvalid && arready) accept_read();
      if (awvalid && awready) begin
        write_addresses.push_back('{id: awid, addr: awaddr});
        if (pending_units.exists(awaddr[47:4])) pending_units[awaddr[47:4]]++;
        else pending_units[awaddr[47:4]] = 1;
      end
      if (wvalid && wready) write_beats.push_back('{data: wdata, strb: wstrb});
      join_writes();
      arready <= random_below(100) < arready_percent;
      awready <= random_below(100) < awready_percent;
      wready <= random_below(100) < wready_percent;

      // read data, one beat a cycle
      if (!(rvalid && !rready)) begin
        if (rvalid && rready) begin
          if (beat == int'(burst.len)) burst_active = 0;
          else beat++;
        end
        if (!burst_active) begin
          pick = pick_read();
          if (pick >= 0) begin
            burst = reads[pick];
            reads.delete(pick);
            burst_active = 1;
            beat = 0;
          end
        end
        rvalid <= burst_active;
        if (burst_active) begin
          rid <= burst.id;
          rdata <= beat_data(burst, beat);
          rresp <= burst.resp;
          rlast <= (beat == int'(burst.len));
        end
      end

      // write responses; the data lands when the response leaves
      if (!(bvalid && !bready)) begin
        pick = pick_write();
        if (pick >= 0) begin
          apply(writes[pick]);
          bvalid <= 1'b1;
          bid <= writes[pick].id;
          bresp <= writes[pick].resp;
          writes.delete(pick);
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
