// Round-robin arbiter whose one-hot grant starts past the last taken grant.
module mte_trav_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,    // the grant is taken this cycle
  output logic [WIDTH-1:0] grant
);

  localparam logic [WIDTH-1:0] ONE = WIDTH'(1);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  // Lowest request above the last grant, else lowest request
  assign masked        = request & above_last;
  assign masked_first  = masked & (~masked + ONE);
  assign request_first = request & (~request + ONE);
  assign grant         = (masked != '0) ? masked_first : request_first;

  // Bits strictly above the taken grant
  always_ff @(posedge clk) begin
    if (!rst_n)
      above_last <= '1;
    else if (advance)
      above_last <= ~((grant << 1) - ONE);
  end

endmodule
