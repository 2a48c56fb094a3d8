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

  // In test mode the reset pin drives the design directly
  assign rst_sync_n = test_mode ? rst_async_n : assert_stage[1];

endmodule
