// Reset synchronizer whose output asserts and releases on clock edges.
module mte_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // Asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      release_stage <= '0;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // Two plain flops make the assertion synchronous as well, so no
  // functional register sees the reset change inside its setup window.
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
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
    .B2 (assert_stage[1]),
    .Y  (rst_sync_n)
  );

endmodule
