// Valid and dirty bits of the bank's 256 bitmap lines.
module mte_bank_lines (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       invalidate,
  input  logic       drop_dirty,
  input  logic [7:0] lookup_index,
  output logic       lookup_valid,
  output logic       lookup_dirty,
  input  logic [7:0] scan_index,
  output logic       scan_dirty,
  input  logic       fill,
  input  logic [7:0] fill_index,
  input  logic       mark_dirty,
  input  logic       mark_clean,
  input  logic [7:0] update_index,
  output logic       any_dirty
);

  logic [255:0] valid;
  logic [255:0] dirty;
  logic [31:0]  fill_line;
  logic [31:0]  update_line;

  // Only the line within a group is decoded here: the group's clock gate
  // opens for the group that holds the index and keeps the others as they are.
  assign fill_line   = 32'b1 << fill_index[4:0];
  assign update_line = 32'b1 << update_index[4:0];

  // GROUPS OF 32 LINES
  // Each group has its own clock gate, since a line changes only on a fill,
  // a set bit or a write-back.
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic        valid_enable;
    logic        dirty_enable;
    logic        valid_clk;
    logic        dirty_clk;
    logic [31:0] valid_group;
    logic [31:0] dirty_group;

    assign valid_enable = !rst_n || invalidate || (fill && fill_index[7:5] == 3'(group));
    assign dirty_enable = !rst_n || invalidate || drop_dirty || ((mark_dirty || mark_clean) && update_index[7:5] == 3'(group));

    mte_clk_gate u_valid_gate (
      .clk       (clk),
      .enable    (valid_enable),
      .test_mode (test_mode),
      .gclk      (valid_clk)
    );

    mte_clk_gate u_dirty_gate (
      .clk       (clk),
      .enable    (dirty_enable),
      .test_mode (test_mode),
      .gclk      (dirty_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!rst_n || invalidate)
        valid_group <= '0;
      else
        valid_group <= valid_group | fill_line;
    end

    always_ff @(posedge dirty_clk) begin
      if (!rst_n || invalidate || drop_dirty)
        dirty_group <= '0;
      else
        dirty_group <= (dirty_group & ~update_line) | (mark_dirty ? update_line : 32'b0);
    end

    assign valid[group*32 +: 32] = valid_group;
    assign dirty[group*32 +: 32] = dirty_group;
  end

  // LOOKUP
  assign lookup_valid = valid[lookup_index];
  assign lookup_dirty = dirty[lookup_index];
  assign scan_dirty   = dirty[scan_index];
  assign any_dirty    = dirty != 256'b0;

  // ASSERTIONS
  // A dirty line is always valid, and a fill never lands on a dirty line.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (dirty & ~valid) == 256'b0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill |-> !dirty[fill_index]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(mark_dirty && mark_clean));

endmodule
