// Single-port SRAM wrapper around the kit's fakeram7_256x32 macro.
module mte_sram_256x32 (
  input  logic          clk,
  input  logic          ce,        // read or write this cycle
  input  logic          we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata      // valid the cycle after a read
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
