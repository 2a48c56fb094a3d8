// Reference crossbar from eight extractors and four lanes to the eight banks.
module mte_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             run_active,    // queued references are dropped while low
  // extractor sources
  input  logic [7:0]       xo_valid,
  input  logic [7:0][44:0] xo_ref,        // reference bits 47:3
  output logic [7:0]       xo_credit,
  // lane sources
  input  logic [3:0]       lane_valid,
  input  logic [3:0][44:0] lane_ref,
  output logic [3:0]       lane_pop,
  // banks
  output logic [7:0]       bi_valid,
  output logic [7:0][44:0] bi_ref,
  input  logic [7:0]       bi_credit,
  output logic             queues_empty
);

  localparam int SOURCES = 12;
  localparam int BANKS = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [2:0] BANK_CREDITS = 3'd4;

  logic [SOURCES-1:0]       head_valid;
  logic [SOURCES-1:0][44:0] head_ref;
  logic [SOURCES-1:0][2:0]  head_bank;
  logic [SOURCES-1:0]       granted;
  logic [7:0]               source_pop;
  logic [7:0][2:0]          queue_count;
  logic [BANKS-1:0][SOURCES-1:0] request;
  logic [BANKS-1:0][SOURCES-1:0] grant;
  logic [BANKS-1:0][2:0]    bank_credit;
  logic [BANKS-1:0]         bi_credit_q;
  logic [BANKS-1:0][44:0]   selected_ref;
  logic                     discard;

  // DISCARD
  // run_active comes from the far end of the strip and is registered here
  always_ff @(posedge clk) begin
    if (!rst_n)
      discard <= 1'b1;
    else
      discard <= !run_active;
  end

  // INPUT QUEUES (X1)
  // The queues sit beside the bank arbiters: a grant pops the head in the
  // cycle it is made, and the slice's wires end in the queue entries.
  for (genvar s = 0; s < 8; s++) begin : g_queue
    mte_ref_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (45)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .flush      (1'b0),
      .write      (xo_valid[s]),
      .write_data (xo_ref[s]),
      .pop        (source_pop[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_ref[s]),
      .count      (queue_count[s])
    );
  end

  assign head_valid[11:8] = lane_valid;
  assign head_ref[11:8] = lane_ref;

  // Owner bank is ref[12:10]
  for (genvar j = 0; j < SOURCES; j++) begin : g_bank_of
    assign head_bank[j] = head_ref[j][9:7];
  end

  // BANK ARBITERS
  for (genvar t = 0; t < BANKS; t++) begin : g_bank
    logic [2:0] credit_next;
    logic       credit_ok;      // registered: bank_credit is not zero

    for (genvar j = 0; j < SOURCES; j++) begin : g_request
      assign request[t][j] = head_valid[j] && (head_bank[j] == 3'(t)) && credit_ok && !discard;
    end

    mte_rr_arbiter #(
      .N (SOURCES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[t]),
      .grant   (grant[t])
    );

    always_comb begin
      selected_ref[t] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        selected_ref[t] = selected_ref[t] | ({45{grant[t][j]}} & head_ref[j]);
      end
    end

    // Output register (X2)
    always_ff @(posedge clk) begin
      if (!rst_n)
        bi_valid[t] <= 1'b0;
      else
        bi_valid[t] <= |grant[t];
    end

    // Every reference sent to bank t has t in bits 12:10, so those bits are tied
    always_ff @(posedge clk) begin
      bi_ref[t][44:10] <= selected_ref[t][44:10];
      bi_ref[t][6:0] <= selected_ref[t][6:0];
    end

    assign bi_ref[t][9:7] = 3'(t);

    // Bank credits: four after reset, one back per bi_credit pulse. The
    // non-zero flag is kept in a register of its own, so that requests start
    // from flops.
    assign credit_next = bank_credit[t] - 3'(|grant[t]) + 3'(bi_credit_q[t]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bi_credit_q[t] <= 1'b0;
        bank_credit[t] <= BANK_CREDITS;
        credit_ok <= 1'b1;
      end else begin
        bi_credit_q[t] <= bi_credit[t];
        bank_credit[t] <= credit_next;
        credit_ok <= (credit_next != 3'd0);
      end
    end
  end

  // POPS AND SOURCE CREDITS
  always_comb begin
    granted = '0;
    for (int t = 0; t < BANKS; t++) begin
      granted = granted | grant[t];
    end
  end

  // While discarding, each queue drops its head every cycle and still returns
  // the credit, so that the slice's credit count stays exact across runs.
  assign source_pop = granted[7:0] | (head_valid[7:0] & {8{discard}});
  assign lane_pop = granted[11:8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      xo_credit <= '0;
    else
      xo_credit <= source_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queues_empty <= 1'b1;
    end else begin
      queues_empty <= 1'b1;
      for (int s = 0; s < 8; s++) begin
        if (queue_count[s] != 3'd0)
          queues_empty <= 1'b0;
      end
    end
  end

  // CHECKS
  // Path budget: extractor register X0, X1, X2, then the bank's queue, B0, B1
  // and B2 make six of the seven cycles allowed. A reference written into an
  // empty queue and alone at its bank with a credit leaves X2 one cycle later.
  for (genvar s = 0; s < 8; s++) begin : g_budget
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ($past(xo_valid[s]) && ($past(queue_count[s]) == 3'd0) && !$past(discard) && !discard
        && (bank_credit[head_bank[s]] != 3'd0) && (request[head_bank[s]] == (12'd1 << s)))
      |=> (bi_valid[$past(head_bank[s])] && (bi_ref[$past(head_bank[s])] == $past(head_ref[s]))));
  end

  for (genvar t = 0; t < BANKS; t++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_credit[t] <= BANK_CREDITS);
  end

endmodule
