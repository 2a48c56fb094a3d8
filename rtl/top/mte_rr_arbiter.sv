// Round-robin arbiter with a one-hot grant and priority rotating past the last grant.
module mte_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;       // positions above the last grant
  logic [N-1:0] masked;
  logic [N-1:0] lower_masked;     // some masked request below each position
  logic [N-1:0] lower_request;    // some request below each position

  assign masked = request & after_last;

  // FIRST REQUEST ABOVE THE LAST GRANT, ELSE THE FIRST REQUEST
  always_comb begin
    for (int i = 0; i < N; i++) begin
      lower_masked[i] = |(masked & ((N'(1) << i) - N'(1)));
      lower_request[i] = |(request & ((N'(1) << i) - N'(1)));
    end
  end

  assign grant = (|masked) ? (masked & ~lower_masked) : (request & ~lower_request);

  // Priority pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (|request) begin
      for (int i = 0; i < N; i++) begin
        after_last[i] <= |(grant & ((N'(1) << i) - N'(1)));
      end
    end
  end

endmodule
