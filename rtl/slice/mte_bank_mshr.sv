// Miss status registers of the bank: line fills, victim write-backs and their responses.
module mte_bank_mshr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         abort,
  input  logic         stop,
  input  logic [43:0]  line_base,          // line address of reference 0, in 16-byte units

  // Allocation from B2
  input  logic         allocate,
  input  logic [3:0]   allocate_slot,      // one-hot
  input  logic [47:10] allocate_line,
  input  logic         allocate_fill,
  input  logic         allocate_writeback,
  input  logic [47:10] victim_line,
  input  logic [127:0] victim_data,
  input  logic         allocate_flush,     // drain write-back, no slot

  // Drain write-backs in flight
  output logic         flush_free,         // a drain write-back id is free
  output logic         flush_busy_any,

  // Lookup from B0
  input  logic [3:0]   slot_held,          // done, but held for the owner's retry
  input  logic [7:0]   lookup_index,
  output logic [3:0]   lookup_match,
  output logic [3:0]   slot_busy,
  output logic         writeback_busy,

  // Fill into the SRAMs
  output logic         fill_pending,
  input  logic         fill_write,
  output logic [7:0]   fill_index,
  output logic [31:0]  fill_tag_word,
  output logic [127:0] fill_data,

  // Memory
  output logic         rd_valid,
  output logic [47:0]  rd_addr,
  output logic [7:0]   rd_id,
  input  logic         rd_ready,
  input  logic         rs_valid,
  input  logic [7:0]   rs_id,
  input  logic [255:0] rs_data,
  output logic         wr_valid,
  output logic [47:0]  wr_addr,
  output logic [127:0] wr_data,
  output logic [7:0]   wr_id,
  input  logic         wr_ready,
  input  logic         wb_valid,
  input  logic [7:0]   wb_id
);

  logic [47:10] line [4];
  logic [127:0] data [4];
  logic [3:0]   fill_wait;       // fill requested or to be requested, beat not yet back
  logic [3:0]   fill_request;    // fill not yet chosen for the read request
  logic [3:0]   fill_ready;      // beat back, not yet written to the SRAMs
  logic [3:0]   writeback_wait;  // victim write not yet answered
  logic [1:0]   epoch;           // advances at each abort, carried in the ids
  logic [3:0]   response_select;
  logic [3:0]   writeback_select;
  logic [3:0]   request_select;
  logic [3:0]   fill_select;
  logic [1:0]   request_slot;
  logic [1:0]   writeback_slot;
  logic         request_choose;
  logic         request_chosen;  // request_slot chosen, its address formed now
  logic [47:10] request_line;
  logic [43:0]  request_address;
  logic         writeback_load;
  logic         writeback_held;  // victim held, its address formed now
  logic         writeback_clk;
  logic         writeback_address_clk;
  logic [47:10] writeback_line;
  logic [43:0]  writeback_address;
  logic         writeback_flush;
  logic [4:0]   writeback_flush_id;

  // Drain write-backs hold no slot, only one of FLUSH_IDS ids until the
  // response; the bank holds every test while any is outstanding.
  localparam int FLUSH_IDS = 32;

  logic [FLUSH_IDS-1:0] flush_busy;
  logic [FLUSH_IDS-1:0] flush_select;
  logic [FLUSH_IDS-1:0] flush_response;
  logic [4:0]           flush_id;

  assign slot_busy = fill_wait | fill_ready | writeback_wait;

  // A response to a request from before the last abort has another epoch
  // and is dropped; its slot may already serve a new miss.
  assign response_select  = rs_valid && rs_id[7:2] == {4'b0, epoch} ? 4'b1 << rs_id[1:0] : 4'b0;
  assign writeback_select = wb_valid && wb_id[7:2] == {4'b0, epoch} ? 4'b1 << wb_id[1:0] : 4'b0;
  assign flush_response   = wb_valid && wb_id[7] && wb_id[1:0] == epoch ? FLUSH_IDS'(1) << wb_id[6:2] : '0;

  // LOOKUP
  for (genvar slot = 0; slot < 4; slot++) begin : g_lookup
    assign lookup_match[slot] = (slot_busy[slot] || slot_held[slot]) && line[slot][20:13] == lookup_index;
  end

  // SLOT LINES AND FILL DATA
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         line_load;
    logic         data_load;
    logic         line_clk;
    logic         data_clk;
    logic         half;
    logic [47:10] line_value;
    logic [127:0] data_value;

    assign line_load = allocate && allocate_slot[slot];
    assign data_load = response_select[slot] && !stop;

    // Line address bit 4 picks the half of the 32-byte beat. It has a reset
    // of its own, so that the choice is never unknown in a netlist.
    always_ff @(posedge clk) begin
      if (!rst_n)
        half <= 1'b0;
      else if (line_load)
        half <= allocate_line[10] ^ line_base[0];
    end

    mte_clk_gate u_line_gate (
      .clk       (clk),
      .enable    (line_load),
      .test_mode (test_mode),
      .gclk      (line_clk)
    );

    mte_clk_gate u_data_gate (
      .clk       (clk),
      .enable    (data_load),
      .test_mode (test_mode),
      .gclk      (data_clk)
    );

    always_ff @(posedge line_clk) begin
      line_value <= allocate_line;
    end

    always_ff @(posedge data_clk) begin
      data_value <= half ? rs_data[255:128] : rs_data[127:0];
    end

    assign line[slot] = line_value;
    assign data[slot] = data_value;
  end

  // SLOT STATE
  // An abort forgets every slot. The memory interface takes no request
  // while aborting and drops those it holds, so the bank cannot tell which
  // responses will still come; the epoch in the ids sorts them out.
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      fill_wait      <= '0;
      fill_request   <= '0;
      fill_ready     <= '0;
      writeback_wait <= '0;
    end else begin
      fill_wait      <= (fill_wait & ~response_select) | (allocate && allocate_fill ? allocate_slot : 4'b0);
      fill_request   <= (fill_request & ~(request_choose ? request_select : 4'b0)) | (allocate && allocate_fill ? allocate_slot : 4'b0);
      fill_ready     <= (fill_ready & ~(fill_write ? fill_select : 4'b0)) | response_select;
      writeback_wait <= (writeback_wait & ~writeback_select) | (allocate && allocate_writeback ? allocate_slot : 4'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      epoch <= '0;
    else if (abort)
      epoch <= epoch + 2'd1;
  end

  // READ REQUEST
  // A slot is chosen in one cycle and its address formed in the next, so
  // that the address adder starts from a register.
  always_comb begin
    request_select = 4'b0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (fill_request[slot])
        request_select = 4'b1 << slot;
    end
  end

  assign request_choose  = !request_chosen && (!rd_valid || rd_ready) && fill_request != 4'b0 && !stop;
  assign request_line    = line[request_slot];
  assign request_address = line_base + 44'(request_line);

  // Bit 0 of the line address is the half of the beat, taken at the fill.
  logic unused_half;
  assign unused_half = request_address[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_chosen <= 1'b0;
      rd_valid       <= 1'b0;
    end else begin
      request_chosen <= request_choose;
      if (request_chosen && !stop)
        rd_valid <= 1'b1;
      else if (rd_ready || stop)
        rd_valid <= 1'b0;
    end
  end

  logic choose_clk;
  logic address_clk;

  mte_clk_gate u_choose_gate (
    .clk       (clk),
    .enable    (request_choose),
    .test_mode (test_mode),
    .gclk      (choose_clk)
  );

  mte_clk_gate u_address_gate (
    .clk       (clk),
    .enable    (request_chosen),
    .test_mode (test_mode),
    .gclk      (address_clk)
  );

  always_ff @(posedge choose_clk) begin
    request_slot <= request_select[3] ? 2'd3 : request_select[2] ? 2'd2 : request_select[1] ? 2'd1 : 2'd0;
  end

  always_ff @(posedge address_clk) begin
    rd_addr <= {request_address[43:1], 5'b0};
  end

  assign rd_id = {4'b0, epoch, request_slot};

  // FILL WRITE
  always_comb begin
    fill_select = 4'b0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (fill_ready[slot])
        fill_select = 4'b1 << slot;
    end
  end

  always_comb begin
    fill_data     = '0;
    fill_index    = '0;
    fill_tag_word = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (fill_select[slot]) begin
        fill_data     = fill_data | data[slot];
        fill_index    = fill_index | line[slot][20:13];
        fill_tag_word = fill_tag_word | {2'b0, line[slot][12:10], line[slot][47:21]};
      end
    end
  end

  assign fill_pending = fill_ready != 4'b0;

  // WRITE-BACK REGISTER
  // The victim's line is held first and its address formed in the next
  // cycle, away from the B2 registers.
  assign writeback_load    = (allocate && allocate_writeback) || allocate_flush;
  assign writeback_address = line_base + 44'(writeback_line);
  assign writeback_busy    = writeback_held || wr_valid;

  mte_clk_gate u_writeback_gate (
    .clk       (clk),
    .enable    (writeback_load),
    .test_mode (test_mode),
    .gclk      (writeback_clk)
  );

  mte_clk_gate u_writeback_address_gate (
    .clk       (clk),
    .enable    (writeback_held),
    .test_mode (test_mode),
    .gclk      (writeback_address_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_line     <= victim_line;
    wr_data            <= victim_data;
    writeback_slot     <= allocate_slot[3] ? 2'd3 : allocate_slot[2] ? 2'd2 : allocate_slot[1] ? 2'd1 : 2'd0;
    writeback_flush    <= allocate_flush;
    writeback_flush_id <= flush_id;
  end

  always_ff @(posedge writeback_address_clk) begin
    wr_addr <= {writeback_address, 4'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_held <= 1'b0;
      wr_valid       <= 1'b0;
    end else begin
      writeback_held <= writeback_load;
      if (writeback_held && !stop)
        wr_valid <= 1'b1;
      else if (wr_ready || stop)
        wr_valid <= 1'b0;
    end
  end

  assign wr_id = writeback_flush ? {1'b1, writeback_flush_id, epoch} : {4'b0, epoch, writeback_slot};

  // DRAIN WRITE-BACK IDS
  // The lowest free id; the bank allocates only when flush_free was 1 and no
  // other write-back was allocated in the cycle before.
  always_comb begin
    flush_select = '0;
    flush_id     = '0;
    for (int id = FLUSH_IDS - 1; id >= 0; id--) begin
      if (!flush_busy[id]) begin
        flush_select = FLUSH_IDS'(1) << id;
        flush_id     = 5'(id);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop)
      flush_busy <= '0;
    else
      flush_busy <= (flush_busy & ~flush_response) | (allocate_flush ? flush_select : '0);
  end

  assign flush_free     = flush_busy != '1;
  assign flush_busy_any = flush_busy != '0;

  // ASSERTIONS
  // At most one fill or write-back per cache index is in flight.
  for (genvar first = 0; first < 4; first++) begin : g_index_unique
    for (genvar second = first + 1; second < 4; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(slot_busy[first] && slot_busy[second] && line[first][20:13] == line[second][20:13]));
    end
  end

  // Allocation takes a free slot on an index that is not pending
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate |-> (allocate_slot & (slot_busy | slot_held)) == 4'b0 && $onehot(allocate_slot));
  for (genvar slot = 0; slot < 4; slot++) begin : g_allocate_unique
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      allocate |-> !((slot_busy[slot] || slot_held[slot]) && line[slot][20:13] == allocate_line[20:13]));
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate && allocate_writeback |-> !writeback_busy);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate |-> !stop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate_flush |-> !allocate && !writeback_busy && flush_free && !stop);

  // Responses of this epoch come only for requests that were taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rs_valid |-> rs_id[7:4] == 4'b0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) wb_valid |-> wb_id[7] || wb_id[6:4] == 3'b0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) response_select != 4'b0 && !stop |-> (response_select & ~fill_wait) == 4'b0 && (response_select & fill_request) == 4'b0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) writeback_select != 4'b0 && !stop |-> (writeback_select & ~writeback_wait) == 4'b0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) flush_response != '0 && !stop |-> (flush_response & ~flush_busy) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_write |-> fill_pending && !stop);

  // Requests are held until taken, unless withdrawn by an abort
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rd_valid && !rd_ready && !stop |=> rd_valid && $stable(rd_addr) && $stable(rd_id));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) wr_valid && !wr_ready && !stop |=> wr_valid && $stable(wr_addr) && $stable(wr_id));

endmodule
