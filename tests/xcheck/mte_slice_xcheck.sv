// Four-state reset check of mte_slice: no control output is unknown after reset.
`timescale 1ns/1ps
module mte_slice_xcheck;

  // Cycles of reset, cycles run after its release, and the first cycle after
  // release from which every control output must be 0 or 1.
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;
  localparam int CHECK_FROM = 0;

  logic         clk;
  logic         rst_n;

  // OUTPUTS
  logic [1:0]   scan_out;
  logic         sts_idle;
  logic         sts_drained;
  logic         sts_spilling;
  logic         sts_spill_seen;
  logic         sts_error;
  logic         sts_marked;
  logic         sts_tested;
  logic [2:0]   sts_dropped;
  logic         mrd_valid;
  logic         mrd_hdr;
  logic [47:0]  mrd_addr;
  logic [3:0]   mrd_len;
  logic [4:0]   mrd_tag;
  logic         mwr_valid;
  logic [47:0]  mwr_addr;
  logic [127:0] mwr_data;
  logic [4:0]   mwr_tag;
  logic         xo_valid;
  logic [47:0]  xo_ref;
  logic         bi_credit;

  int           cycle = -RESET_CYCLES;
  int           unknown_samples = 0;
  int           first_unknown [string];
  bit           checked [string];

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DEVICE UNDER TEST
  // Every input but the clock and reset is held at its idle value.
  mte_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_id       (3'd0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .cfg_we         (1'b0),
    .cfg_addr       (4'd0),
    .cfg_wdata      (32'd0),
    .ctl_start      (1'b0),
    .ctl_abort      (1'b0),
    .ctl_drain      (1'b0),
    .sts_idle       (sts_idle),
    .sts_drained    (sts_drained),
    .sts_spilling   (sts_spilling),
    .sts_spill_seen (sts_spill_seen),
    .sts_error      (sts_error),
    .sts_marked     (sts_marked),
    .sts_tested     (sts_tested),
    .sts_dropped    (sts_dropped),
    .mrd_valid      (mrd_valid),
    .mrd_hdr        (mrd_hdr),
    .mrd_addr       (mrd_addr),
    .mrd_len        (mrd_len),
    .mrd_tag        (mrd_tag),
    .mrd_gnt        (1'b0),
    .mrd_gnt_tag    (5'd0),
    .mwr_valid      (mwr_valid),
    .mwr_addr       (mwr_addr),
    .mwr_data       (mwr_data),
    .mwr_tag        (mwr_tag),
    .mwr_gnt        (1'b0),
    .mwr_gnt_tag    (5'd0),
    .mrs_valid      (1'b0),
    .mrs_tag        (5'd0),
    .mrs_data       (256'd0),
    .mrs_last       (1'b0),
    .mrs_err        (1'b0),
    .mwb_valid      (1'b0),
    .mwb_tag        (5'd0),
    .mwb_err        (1'b0),
    .xo_valid       (xo_valid),
    .xo_ref         (xo_ref),
    .xo_credit      (1'b0),
    .bi_valid       (1'b0),
    .bi_ref         (48'd0),
    .bi_credit      (bi_credit)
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
  // Sampled at the falling edge, half a cycle after the rising edge that
  // changes them. Wide data and address buses (mrd_addr, mwr_addr, mwr_data,
  // xo_ref) are left out; every other output is checked.
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      check("scan_out", $bits(scan_out), 64'(scan_out));
      check("sts_idle", $bits(sts_idle), 64'(sts_idle));
      check("sts_drained", $bits(sts_drained), 64'(sts_drained));
      check("sts_spilling", $bits(sts_spilling), 64'(sts_spilling));
      check("sts_spill_seen", $bits(sts_spill_seen), 64'(sts_spill_seen));
      check("sts_error", $bits(sts_error), 64'(sts_error));
      check("sts_marked", $bits(sts_marked), 64'(sts_marked));
      check("sts_tested", $bits(sts_tested), 64'(sts_tested));
      check("sts_dropped", $bits(sts_dropped), 64'(sts_dropped));
      check("mrd_valid", $bits(mrd_valid), 64'(mrd_valid));
      check("mrd_hdr", $bits(mrd_hdr), 64'(mrd_hdr));
      check("mrd_len", $bits(mrd_len), 64'(mrd_len));
      check("mrd_tag", $bits(mrd_tag), 64'(mrd_tag));
      check("mwr_valid", $bits(mwr_valid), 64'(mwr_valid));
      check("mwr_tag", $bits(mwr_tag), 64'(mwr_tag));
      check("xo_valid", $bits(xo_valid), 64'(xo_valid));
      check("bi_credit", $bits(bi_credit), 64'(bi_credit));
    end
  end

  // DATA BUSES
  // Reported, not checked: they are read only with their valid.
  task automatic report_buses();
    if ($isunknown(mrd_addr))
      $display("note: mrd_addr unknown at the end");
    if ($isunknown(mwr_addr))
      $display("note: mwr_addr unknown at the end");
    if ($isunknown(mwr_data))
      $display("note: mwr_data unknown at the end");
    if ($isunknown(xo_ref))
      $display("note: xo_ref unknown at the end");
  endtask

  // SEQUENCE
  // The reset is released at a falling edge, away from the rising edges.
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    @(negedge clk);
    report_buses();
    if (checked.num() == 0)
      $error("XCHECK FAIL mte_slice: no output was sampled");
    else if (unknown_samples == 0)
      $display("XCHECK PASS mte_slice: %0d control outputs known from cycle %0d to %0d after reset release",
               checked.num(), CHECK_FROM, RUN_CYCLES);
    else
      $error("XCHECK FAIL mte_slice: %0d of %0d control outputs unknown (%0d samples) from cycle %0d to %0d after reset release",
             first_unknown.num(), checked.num(), unknown_samples, CHECK_FROM, RUN_CYCLES);
    $finish;
  end

endmodule
