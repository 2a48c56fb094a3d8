// Shift-register queue whose head is always entry 0, each entry behind its own clock gate.
module mte_ref_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 45
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       flush,
  input  logic                       write,
  input  logic [WIDTH-1:0]           write_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];

  assign head_valid = (count != '0);
  assign head_data = entry[0];

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      count <= '0;
    else
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(pop);
  end

  // ENTRIES
  // A pop shifts every entry down. Entries at or past the tail take the
  // write data in every cycle, so neither the gate nor the select depends on
  // the write strobe; only the count makes the written entry valid.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             enable;
    logic             gclk;
    logic [WIDTH-1:0] data;

    assign enable = pop || (COUNT_WIDTH'(k) >= count);

    mte_clk_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    if (k + 1 < DEPTH) begin : g_inner
      logic shift_in;

      assign shift_in = pop && (COUNT_WIDTH'(k + 1) < count);

      always_ff @(posedge gclk) begin
        data <= shift_in ? entry[k+1] : write_data;
      end
    end else begin : g_last
      always_ff @(posedge gclk) begin
        data <= write_data;
      end
    end

    assign entry[k] = data;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (write && !pop) |-> (count != COUNT_WIDTH'(DEPTH)));

endmodule
