// Scan shift of the placed slice and top netlists through every chain.
module scan_flush_tb;

  localparam int SliceChains = 2;
  localparam int TopChains = 17;
  localparam int Chains = SliceChains + TopChains;
  localparam int Pattern = 192;
  localparam int Marker = 8;
  localparam int MaxCycles = 16384;

  logic clk;
  logic pclk;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SliceChains-1:0] slice_scan_in = '0;
  logic [SliceChains-1:0] slice_scan_out;
  logic [TopChains-1:0] top_scan_in = '0;
  logic [TopChains-1:0] top_scan_out;

  int expected_length [Chains];
  bit expected_parity [Chains];
  bit seen [Chains];
  bit out_stream [Chains][MaxCycles];

  // CLOCKS
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // DESIGNS
  // Functional inputs stay unconnected: with scan_en high no flop takes D.
  mte_slice u_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (slice_scan_in),
    .scan_out (slice_scan_out)
  );

  mte_top u_top (
    .clk      (clk),
    .pclk     (pclk),
    .rst_n    (rst_n),
    .presetn  (presetn),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (top_scan_in),
    .scan_out (top_scan_out)
  );

  // Input bit k of chain c: a marker of four ones and four zeros, then a hashed sequence
  function automatic bit pattern_bit(int chain, int k);
    logic [31:0] value;
    if (k >= Pattern)
      return 1'b0;
    if (k < Marker)
      return k < Marker / 2;
    value = (32'(chain) << 16) ^ 32'(k) ^ 32'h9e3779b9;
    value = value * 32'h85ebca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2ae35;
    value = value ^ (value >> 16);
    return value[0];
  endfunction

  function automatic string chain_name(int chain);
    if (chain < SliceChains)
      return $sformatf("slice chain %0d", chain);
    return $sformatf("top chain %0d", chain - SliceChains);
  endfunction

  // Delay and polarity at which the pattern comes out whole, or -1
  function automatic int measured_delay(int chain, int cycles, output bit parity);
    for (int delay = 0; delay + Pattern <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int k;
        for (k = 0; k < Pattern; k++) begin
          if (out_stream[chain][delay + k] != (pattern_bit(chain, k) ^ polarity[0]))
            break;
        end
        if (k == Pattern) begin
          parity = polarity[0];
          return delay;
        end
      end
    end
    parity = 1'b0;
    return -1;
  endfunction

  initial begin
    string path;
    string level;
    int file;
    int index;
    int length;
    int parity;
    int cycles;
    int failures;
    int longest;

    // EXPECTATIONS
    if (!$value$plusargs("expect=%s", path)) begin
      $display("SCAN FLUSH FAIL: no +expect=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL: cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%s %d %d %d\n", level, index, length, parity) == 4) begin
      int chain;
      chain = level == "slice" ? index : SliceChains + index;
      if ((level != "slice" && level != "top") || index < 0 || chain >= Chains
          || (level == "slice" && index >= SliceChains) || (parity != 0 && parity != 1)) begin
        $display("SCAN FLUSH FAIL: bad line '%s %0d' in %s", level, index, path);
        $fatal(1);
      end
      expected_length[chain] = length;
      expected_parity[chain] = parity == 1;
      seen[chain] = 1'b1;
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!seen[chain] || expected_length[chain] < 1) begin
        $display("SCAN FLUSH FAIL: %s has no expected length in %s", chain_name(chain), path);
        $fatal(1);
      end
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    cycles = longest + Pattern + 64;
    if (cycles > MaxCycles) begin
      $display("SCAN FLUSH FAIL: chains of %0d flops exceed the %0d cycles the bench records", longest, MaxCycles);
      $fatal(1);
    end

    // SHIFT
    // Sample at the falling edge, then drive the next bit for the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        out_stream[chain][cycle] = chain < SliceChains ? slice_scan_out[chain] : top_scan_out[chain - SliceChains];
        if (chain < SliceChains)
          slice_scan_in[chain] = pattern_bit(chain, cycle);
        else
          top_scan_in[chain - SliceChains] = pattern_bit(chain, cycle);
      end
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int mismatches;
      int delay;
      bit polarity;
      mismatches = 0;
      for (int k = 0; k < cycles - expected_length[chain]; k++) begin
        if (out_stream[chain][expected_length[chain] + k] != (pattern_bit(chain, k) ^ expected_parity[chain]))
          mismatches++;
      end
      delay = measured_delay(chain, cycles, polarity);
      $display("%s %s: expected %0d shifts %s, %s, %0d of %0d bits wrong",
               mismatches == 0 ? "PASS" : "FAIL", chain_name(chain), expected_length[chain],
               expected_parity[chain] ? "inverted" : "true",
               delay < 0 ? "pattern not seen at any delay"
                         : $sformatf("measured %0d shifts %s", delay, polarity ? "inverted" : "true"),
               mismatches, cycles - expected_length[chain]);
      if (mismatches != 0)
        failures++;
    end
    if (failures != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains wrong", failures, Chains);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", Chains, cycles);
    $finish;
  end

endmodule
