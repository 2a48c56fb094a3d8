// Read request and spill registers beside the arbiter, kept for the header-read mask of revision b0.
module mte_arb_hook (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] mrd_valid,
  input  logic [7:0] mrd_hdr,
  input  logic [7:0] sts_spilling,
  output logic [7:0] read_request,
  output logic       spill_any
);

  logic [7:0] read_request_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] hdr_request_q;     // no load in a0: b0 masks read_request_q with it
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0] spilling_q;
  logic       spill_any_q;

  // The b0 change puts one NAND2 (hdr_request_q, spill_any_q) and one AND2
  // per slice between read_request_q and read_request, from spare cells. The
  // synthesis script must keep these registers: hdr_request_q has no load
  // in a0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request_q <= '0;
      hdr_request_q <= '0;
      spilling_q <= '0;
      spill_any_q <= 1'b0;
    end else begin
      read_request_q <= mrd_valid;
      hdr_request_q <= mrd_hdr;
      spilling_q <= sts_spilling;
      spill_any_q <= |spilling_q;
    end
  end

  assign read_request = read_request_q;
  assign spill_any = spill_any_q;

endmodule
