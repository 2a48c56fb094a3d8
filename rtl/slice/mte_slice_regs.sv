// Slice control, configuration copy and status registers.
module mte_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  slice_id,

  // Slice ports from the top
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        ctl_start,
  input  logic        ctl_abort,
  input  logic        ctl_drain,

  // Control to the units
  output logic        start,
  output logic        abort,
  output logic        drain,
  output logic        aborting,

  // Configuration to the units
  output logic [34:0] cfg_heap_base,
  output logic [34:0] cfg_heap_limit,
  output logic [43:0] cfg_bitmap_base,
  output logic [44:0] cfg_type_base,
  output logic [43:0] cfg_spill_base,
  output logic [27:0] cfg_spill_size,
  output logic [4:0]  cfg_ctx_limit,

  // Unit status
  input  logic        bank_idle,
  input  logic        bank_drained,
  input  logic        bank_marked,
  input  logic        bank_tested,
  input  logic        stack_empty,
  input  logic        stack_spilling,
  input  logic        stack_overflow,
  input  logic        trav_idle,
  input  logic [2:0]  trav_dropped,
  input  logic        mif_idle,
  input  logic        mif_err,

  // Slice status ports
  output logic        sts_idle,
  output logic        sts_drained,
  output logic        sts_spilling,
  output logic        sts_spill_seen,
  output logic        sts_error,
  output logic        sts_marked,
  output logic        sts_tested,
  output logic [2:0]  sts_dropped
);

  localparam int WORDS = 12;

  localparam logic [3:0] HEAP_BASE_LO = 4'd0;
  localparam logic [3:0] HEAP_BASE_HI = 4'd1;
  localparam logic [3:0] HEAP_LIMIT_LO = 4'd2;
  localparam logic [3:0] HEAP_LIMIT_HI = 4'd3;
  localparam logic [3:0] BITMAP_BASE_LO = 4'd4;
  localparam logic [3:0] BITMAP_BASE_HI = 4'd5;
  localparam logic [3:0] TYPE_BASE_LO = 4'd6;
  localparam logic [3:0] TYPE_BASE_HI = 4'd7;
  localparam logic [3:0] SPILL_BASE_LO = 4'd8;
  localparam logic [3:0] SPILL_BASE_HI = 4'd9;
  localparam logic [3:0] SPILL_SIZE = 4'd10;
  localparam logic [3:0] CTX_LIMIT = 4'd11;

  // PORT REGISTERS
  logic        cfg_we_q;
  logic [3:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        aborting_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_we_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      start <= 1'b0;
      abort <= 1'b0;
      drain <= 1'b0;
    end else begin
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      start <= ctl_start;
      abort <= ctl_abort;
      drain <= ctl_drain;
    end
  end

  // Abort level, from the abort pulse until the next start; an abort in the
  // cycle of a start wins
  always_ff @(posedge clk) begin
    if (!rst_n)
      aborting_q <= 1'b0;
    else if (abort)
      aborting_q <= 1'b1;
    else if (start)
      aborting_q <= 1'b0;
  end

  assign aborting = abort || (aborting_q && !start);

  // CONFIGURATION WORDS
  logic [WORDS-1:0] word_load;
  logic [WORDS-1:0] word_clk;
  logic [18:0]      heap_base_lo;
  logic [15:0]      heap_base_hi;
  logic [18:0]      heap_limit_lo;
  logic [15:0]      heap_limit_hi;
  logic [27:0]      bitmap_base_lo;
  logic [15:0]      bitmap_base_hi;
  logic [28:0]      type_base_lo;
  logic [15:0]      type_base_hi;
  logic [27:0]      spill_base_lo;
  logic [15:0]      spill_base_hi;

  // The gates stay open in reset so that every word takes its reset value
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_load[w] = (cfg_we_q && (cfg_addr_q == 4'(w))) || !rst_n;
    end
  end

  generate
    for (genvar w = 0; w < WORDS; w++) begin : g_word_gate
      mte_clk_gate u_gate (
        .clk       (clk),
        .enable    (word_load[w]),
        .test_mode (test_mode),
        .gclk      (word_clk[w])
      );
    end
  endgenerate

  always_ff @(posedge word_clk[HEAP_BASE_LO]) begin
    if (!rst_n)
      heap_base_lo <= '0;
    else
      heap_base_lo <= cfg_wdata_q[31:13];
  end

  always_ff @(posedge word_clk[HEAP_BASE_HI]) begin
    if (!rst_n)
      heap_base_hi <= '0;
    else
      heap_base_hi <= cfg_wdata_q[15:0];
  end

  always_ff @(posedge word_clk[HEAP_LIMIT_LO]) begin
    if (!rst_n)
      heap_limit_lo <= '0;
    else
      heap_limit_lo <= cfg_wdata_q[31:13];
  end

  always_ff @(posedge word_clk[HEAP_LIMIT_HI]) begin
    if (!rst_n)
      heap_limit_hi <= '0;
    else
      heap_limit_hi <= cfg_wdata_q[15:0];
  end

  always_ff @(posedge word_clk[BITMAP_BASE_LO]) begin
    if (!rst_n)
      bitmap_base_lo <= '0;
    else
      bitmap_base_lo <= cfg_wdata_q[31:4];
  end

  always_ff @(posedge word_clk[BITMAP_BASE_HI]) begin
    if (!rst_n)
      bitmap_base_hi <= '0;
    else
      bitmap_base_hi <= cfg_wdata_q[15:0];
  end

  always_ff @(posedge word_clk[TYPE_BASE_LO]) begin
    if (!rst_n)
      type_base_lo <= '0;
    else
      type_base_lo <= cfg_wdata_q[31:3];
  end

  always_ff @(posedge word_clk[TYPE_BASE_HI]) begin
    if (!rst_n)
      type_base_hi <= '0;
    else
      type_base_hi <= cfg_wdata_q[15:0];
  end

  always_ff @(posedge word_clk[SPILL_BASE_LO]) begin
    if (!rst_n)
      spill_base_lo <= '0;
    else
      spill_base_lo <= cfg_wdata_q[31:4];
  end

  always_ff @(posedge word_clk[SPILL_BASE_HI]) begin
    if (!rst_n)
      spill_base_hi <= '0;
    else
      spill_base_hi <= cfg_wdata_q[15:0];
  end

  always_ff @(posedge word_clk[SPILL_SIZE]) begin
    if (!rst_n)
      cfg_spill_size <= '0;
    else
      cfg_spill_size <= cfg_wdata_q[31:4];
  end

  always_ff @(posedge word_clk[CTX_LIMIT]) begin
    if (!rst_n)
      cfg_ctx_limit <= 5'd16;
    else
      cfg_ctx_limit <= cfg_wdata_q[4:0];
  end

  assign cfg_heap_base = {heap_base_hi, heap_base_lo};
  assign cfg_heap_limit = {heap_limit_hi, heap_limit_lo};
  assign cfg_bitmap_base = {bitmap_base_hi, bitmap_base_lo};
  assign cfg_type_base = {type_base_hi, type_base_lo};

  // SPILL AREA OFFSET
  // slice_id * SPILL_SIZE, then the sum with SPILL_BASE, each in its own
  // cycle after a write of one of the three words; the run starts many
  // cycles after the last configuration write.
  logic        offset_load;
  logic        sum_load;
  logic        offset_clk;
  logic        sum_clk;
  logic [30:0] spill_offset;
  logic [43:0] spill_base;

  assign spill_base = {spill_base_hi, spill_base_lo};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_load <= 1'b0;
      sum_load <= 1'b0;
    end else begin
      offset_load <= word_load[SPILL_BASE_LO] || word_load[SPILL_BASE_HI] || word_load[SPILL_SIZE];
      sum_load <= offset_load;
    end
  end

  mte_clk_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_load || !rst_n),
    .test_mode (test_mode),
    .gclk      (offset_clk)
  );

  mte_clk_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_load || !rst_n),
    .test_mode (test_mode),
    .gclk      (sum_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n)
      spill_offset <= '0;
    else
      spill_offset <= (slice_id[0] ? {3'd0, cfg_spill_size} : 31'd0)
                    + (slice_id[1] ? {2'd0, cfg_spill_size, 1'b0} : 31'd0)
                    + (slice_id[2] ? {1'd0, cfg_spill_size, 2'b0} : 31'd0);
  end

  always_ff @(posedge sum_clk) begin
    if (!rst_n)
      cfg_spill_base <= '0;
    else
      cfg_spill_base <= spill_base + {13'd0, spill_offset};
  end

  // STATUS
  // One register stage for every status port, so that bank_tested and the
  // bank_idle that covers the same reference leave the slice together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      sts_drained <= 1'b0;
      sts_spilling <= 1'b0;
      sts_error <= 1'b0;
      sts_marked <= 1'b0;
      sts_tested <= 1'b0;
      sts_dropped <= '0;
    end else begin
      sts_idle <= bank_idle && stack_empty && trav_idle && mif_idle;
      sts_drained <= bank_drained;
      sts_spilling <= stack_spilling;
      sts_error <= stack_overflow || mif_err;
      sts_marked <= bank_marked;
      sts_tested <= bank_tested;
      sts_dropped <= trav_dropped;
    end
  end

  // Revision a0 has no spill-seen flag
  assign sts_spill_seen = 1'b0;

  // ASSERTIONS
  configuration_word_mapped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cfg_we |-> (cfg_addr < 4'(WORDS)))
    else $error("configuration write to unmapped word %0d", cfg_addr);

  aborting_until_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (aborting && !start && !abort) |=> (aborting || start));

endmodule
