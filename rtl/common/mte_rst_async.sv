// Reset synchronizer whose output asserts at once and releases on a clock edge.
module mte_rst_async (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_clear_n
);

  logic [1:0] release_stage;

  // Asynchronous clear, synchronous release. The output drives only
  // asynchronous clears, so the assertion needs no clock; the release is
  // timed as a recovery check against clk.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      release_stage <= '0;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // In test mode the reset pin drives the design directly. The selection is
  // built from kit cells so that synthesis cannot fold it into the reset's
  // loads: with test_mode at 0 the raw reset must stop at this gate.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (test_mode_n),
    .B2 (release_stage[1]),
    .Y  (rst_clear_n)
  );

endmodule
