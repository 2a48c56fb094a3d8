// Miss queue of the bank: parked references and the choice of the next one to retry.
module mte_bank_missq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        insert,
  input  logic [47:3] insert_ref,
  input  logic [3:0]  insert_wait,      // one-hot slot, or none
  input  logic        insert_resource,  // waits for a free slot and write-back register
  input  logic        insert_owner,     // allocated the slot it waits for
  input  logic [3:0]  slot_busy,
  input  logic        resource_free,
  input  logic        take,
  output logic [3:0]  slot_held,        // slots whose owner has not retried yet
  output logic        ready,
  output logic [47:3] ready_ref,
  output logic        empty
);

  logic [7:0]  valid;
  logic [47:3] entry [8];
  logic [3:0]  wait_slot [8];
  logic [7:0]  wait_resource;
  logic [7:0]  owner;
  logic [3:0]  owner_waiting;
  logic [7:0]  entry_ready;
  logic [7:0]  free_select;
  logic [7:0]  ready_select;
  logic [7:0]  ready_upper;
  logic [2:0]  pointer;

  // READY ENTRIES
  // The reference that allocated a slot retries before the others waiting on
  // it, and the slot stays held for it until then. Otherwise a reference to
  // another line of the index could evict the new line before its owner is
  // tested, and two lines could do so in turn for ever.
  always_comb begin
    owner_waiting = 4'b0;
    for (int index = 0; index < 8; index++) begin
      if (valid[index] && owner[index])
        owner_waiting = owner_waiting | wait_slot[index];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_ready
    logic slot_done;

    assign slot_done = (wait_slot[index] & slot_busy) == 4'b0 && (owner[index] || (wait_slot[index] & owner_waiting) == 4'b0);
    assign entry_ready[index] = valid[index] && (wait_resource[index] ? resource_free : slot_done);
  end

  // Round-robin choice starting at the pointer
  assign ready_upper = entry_ready & (8'hff << pointer);

  always_comb begin
    ready_select = 8'b0;
    for (int index = 7; index >= 0; index--) begin
      if (entry_ready[index])
        ready_select = 8'b1 << index;
    end
    for (int index = 7; index >= 0; index--) begin
      if (ready_upper[index])
        ready_select = 8'b1 << index;
    end
  end

  always_comb begin
    ready_ref = '0;
    for (int index = 0; index < 8; index++) begin
      if (ready_select[index])
        ready_ref = ready_ref | entry[index];
    end
  end

  assign ready     = entry_ready != 8'b0;
  assign slot_held = owner_waiting;
  assign empty     = valid == 8'b0;

  // First free entry
  always_comb begin
    free_select = 8'b0;
    for (int index = 7; index >= 0; index--) begin
      if (!valid[index])
        free_select = 8'b1 << index;
    end
  end

  // ENTRIES
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [47:3] value;

    assign load = insert && free_select[index];

    mte_clk_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= insert_ref;
    end

    assign entry[index] = value;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        valid[index] <= 1'b0;
      end else if (load) begin
        valid[index]         <= 1'b1;
        wait_slot[index]     <= insert_wait;
        wait_resource[index] <= insert_resource;
        owner[index]         <= insert_owner;
      end else if (take && ready_select[index]) begin
        valid[index] <= 1'b0;
      end
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take) begin
      for (int index = 0; index < 8; index++) begin
        if (ready_select[index])
          pointer <= 3'(index + 1);
      end
    end
  end

  // ASSERTIONS
  // Every reference in B0 to B2 has an entry reserved, so an insert always finds one.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) insert && !clear |-> free_select != 8'b0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> ready);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) insert |-> $onehot0(insert_wait));

endmodule
