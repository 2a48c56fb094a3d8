// Four-entry input queue of the bank, returning a credit for every entry freed.
module mte_bank_inq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [47:3] push_ref,
  input  logic        pop,
  output logic        head_valid,
  output logic [47:3] head_ref,
  output logic        credit
);

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_up;
  logic [2:0]  count_down;
  logic [47:3] entry [4];

  // ENTRIES
  // Loaded through an enable rather than a clock gate: the push comes
  // straight from the slice's pin, too late for a gate's enable.
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        load;
    logic [47:3] value;

    assign load = push && write_pointer == 2'(index);

    always_ff @(posedge clk) begin
      if (load)
        value <= push_ref;
    end

    assign entry[index] = value;
  end

  // POINTERS
  // Both next counts come from the register alone, so the push from the
  // pin only selects one.
  assign count_up   = count + 3'd1;
  assign count_down = count - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push && !pop)
        count <= count_up;
      else if (pop && !push)
        count <= count_down;
      credit <= pop;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_ref   = entry[read_pointer];

  // ASSERTIONS
  // The top sends only with a credit, so a full queue never takes a push.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> count != 3'd4);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

endmodule
