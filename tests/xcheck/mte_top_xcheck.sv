// Four-state reset check of mte_top: no control output is unknown after reset.
`timescale 1ns/1ps
module mte_top_xcheck;

  // Cycles of clk in reset, cycles run after the release of both resets, and
  // the first cycle after release from which every control output must be 0
  // or 1. Reset covers six pclk cycles, longer than either synchronizer.
  localparam int RESET_CYCLES = 60;
  localparam int RUN_CYCLES = 400;
  localparam int CHECK_FROM = 0;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;

  // OUTPUTS
  logic [16:0]  scan_out;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         m_axi_arvalid;
  logic [8:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rready;
  logic         m_axi_awvalid;
  logic [8:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic         m_axi_wvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         bar_ready;

  int           cycle = -RESET_CYCLES;
  int           unknown_samples = 0;
  int           first_unknown [string];
  bit           checked [string];

  // CLOCKS
  // clk rises at n + 0.5 ns; pclk (10 ns) has its edges at n + 0.2 ns, so
  // that neither clock moves at the sampling instants (whole nanoseconds).
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.2;
    forever #5 pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  // Every input but the clocks and resets is held at its idle value.
  mte_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .pstrb         (4'd0),
    .pprot         (3'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (9'd0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (9'd0),
    .m_axi_bresp   (2'd0),
    .bar_valid     (1'b0),
    .bar_ready     (bar_ready),
    .bar_ref       (192'd0)
  );

  // ONE PORT
  function automatic void check(string name, int width, logic [63:0] value);
    string bits;
    checked[name] = 1'b1;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = cycle;
        bits = $sformatf("%b", value);
        $display("unknown: %s = %s in cycle %0d after reset release", name, bits.substr(64 - width, 63), cycle);
      end
    end
  endfunction

  // CONTROL OUTPUTS
  // Sampled at the falling edge of clk, half a cycle after the rising edge
  // that changes them; the pclk outputs are sampled there too, ten times a
  // pclk cycle. Wide data and address buses (prdata, m_axi_araddr,
  // m_axi_awaddr, m_axi_wdata) are left out; every other output is checked.
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      check("scan_out", $bits(scan_out), 64'(scan_out));
      check("pready", $bits(pready), 64'(pready));
      check("pslverr", $bits(pslverr), 64'(pslverr));
      check("irq", $bits(irq), 64'(irq));
      check("m_axi_arvalid", $bits(m_axi_arvalid), 64'(m_axi_arvalid));
      check("m_axi_arid", $bits(m_axi_arid), 64'(m_axi_arid));
      check("m_axi_arlen", $bits(m_axi_arlen), 64'(m_axi_arlen));
      check("m_axi_rready", $bits(m_axi_rready), 64'(m_axi_rready));
      check("m_axi_awvalid", $bits(m_axi_awvalid), 64'(m_axi_awvalid));
      check("m_axi_awid", $bits(m_axi_awid), 64'(m_axi_awid));
      check("m_axi_wvalid", $bits(m_axi_wvalid), 64'(m_axi_wvalid));
      check("m_axi_wstrb", $bits(m_axi_wstrb), 64'(m_axi_wstrb));
      check("m_axi_wlast", $bits(m_axi_wlast), 64'(m_axi_wlast));
      check("m_axi_bready", $bits(m_axi_bready), 64'(m_axi_bready));
      check("bar_ready", $bits(bar_ready), 64'(bar_ready));
    end
  end

  // DATA BUSES
  // Reported, not checked: they are read only with their valid or ready.
  task automatic report_buses();
    if ($isunknown(prdata))
      $display("note: prdata unknown at the end");
    if ($isunknown(m_axi_araddr))
      $display("note: m_axi_araddr unknown at the end");
    if ($isunknown(m_axi_awaddr))
      $display("note: m_axi_awaddr unknown at the end");
    if ($isunknown(m_axi_wdata))
      $display("note: m_axi_wdata unknown at the end");
  endtask

  // SEQUENCE
  // Both resets are released at a falling edge of clk, away from the rising
  // edges of either clock.
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (RUN_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    @(negedge clk);
    report_buses();
    if (checked.num() == 0)
      $error("XCHECK FAIL mte_top: no output was sampled");
    else if (unknown_samples == 0)
      $display("XCHECK PASS mte_top: %0d control outputs known from cycle %0d to %0d after reset release",
               checked.num(), CHECK_FROM, RUN_CYCLES);
    else
      $error("XCHECK FAIL mte_top: %0d of %0d control outputs unknown (%0d samples) from cycle %0d to %0d after reset release",
             first_unknown.num(), checked.num(), unknown_samples, CHECK_FROM, RUN_CYCLES);
    $finish;
  end

endmodule
