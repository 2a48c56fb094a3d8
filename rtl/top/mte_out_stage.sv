// Port output register with a skid register behind it, so that the ready input only drives hold muxes.
module mte_out_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_space,     // a transfer may be offered this cycle
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic             skid_next;
  logic [WIDTH-1:0] skid_data;
  logic             load;

  assign load = !out_valid || out_ready;
  assign skid_next = !load && (skid_valid || in_valid);

  // OUTPUT REGISTER
  // The data register has no reset: it loads in_data in every cycle in which
  // out_valid is 0, and the issue register before it holds 0 when idle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= skid_valid || in_valid;
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data <= skid_valid ? skid_data : in_data;
  end

  // SKID REGISTER
  // in_space has a register of its own: skid_valid drives the skid data
  // enables, and in_space the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_space <= 1'b1;
    end else begin
      skid_valid <= skid_next;
      in_space <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_data <= in_data;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |-> in_space);

endmodule
