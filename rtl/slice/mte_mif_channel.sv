// Holding registers, tags and response steering for one direction of the slice memory port.
module mte_mif_channel #(
  parameter int CLASSES = 5,
  parameter int PAYLOAD = 53
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            aborting,

  // Requesters
  input  logic [CLASSES-1:0]              req_valid,
  input  logic [CLASSES-1:0][PAYLOAD-1:0] req_payload,
  input  logic [CLASSES-1:0][7:0]         req_id,
  output logic [CLASSES-1:0]              req_ready,

  // Port request register
  output logic                            port_valid,
  output logic [PAYLOAD-1:0]              port_payload,
  output logic [4:0]                      port_tag,

  // Registered grant
  input  logic                            grant,
  input  logic [4:0]                      grant_tag,

  // Registered response
  input  logic                            response_valid,
  input  logic [4:0]                      response_tag,
  input  logic                            response_last,
  output logic [CLASSES-1:0]              response_class,
  output logic [7:0]                      response_id,

  output logic                            idle
);

  localparam int CLASS_BITS = $clog2(CLASSES);
  localparam int TAGS = 32;

  // The port moves to the next held class at each grant, so held classes are
  // granted in round-robin order whatever the phase of the top's grants. A
  // request that is not granted within DWELL cycles (a header read held back
  // at the top) also gives the port to the next class.
  localparam int DWELL = 8;

  // Held requests are dropped ABORT_WINDOW cycles into an abort. The top
  // grants what it sampled two cycles earlier, so by then no grant for a
  // request presented before the abort can still arrive.
  localparam int ABORT_WINDOW = 8;

  // HOLDING REGISTERS
  logic [CLASSES-1:0]              held;
  logic [CLASSES-1:0]              has_tag;
  logic [CLASSES-1:0][PAYLOAD-1:0] hold_payload;
  logic [CLASSES-1:0][7:0]         hold_id;
  logic [CLASSES-1:0][4:0]         hold_tag;

  // TAG TABLE
  logic [TAGS-1:0]                 busy;
  logic [TAGS-1:0][CLASS_BITS-1:0] tag_class;
  logic [TAGS-1:0][7:0]            tag_id;

  // PORT STATE
  logic [CLASS_BITS-1:0]           current;
  logic [2:0]                      dwell;
  logic [3:0]                      abort_count;

  logic [CLASSES-1:0]              granting;
  logic [CLASSES-1:0]              load;
  logic [CLASSES-1:0]              eligible;
  logic                            free_found;
  logic [4:0]                      free_tag;
  logic                            keep;
  logic                            next_found;
  logic [CLASS_BITS-1:0]           next_class;
  logic                            chosen_valid;
  logic [CLASS_BITS-1:0]           chosen;
  logic                            take_tag;
  logic                            drop;

  // Grant decode
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      granting[c] = grant && held[c] && has_tag[c] && (hold_tag[c] == grant_tag);
    end
  end

  // Lowest free tag
  always_comb begin
    free_found = 1'b0;
    free_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!busy[t]) begin
        free_found = 1'b1;
        free_tag = 5'(t);
      end
    end
  end

  // Request acceptance
  assign req_ready = ~held | granting | {CLASSES{aborting}};
  assign load = req_valid & req_ready & {CLASSES{!aborting}};
  assign drop = aborting && (abort_count == 4'(ABORT_WINDOW - 1));

  // Port selection
  assign eligible = held & ~granting & (has_tag | {CLASSES{free_found}}) & {CLASSES{!aborting}};
  assign keep = port_valid && eligible[current] && (dwell != 3'(DWELL - 1));

  always_comb begin
    next_found = 1'b0;
    next_class = current;
    for (int step = CLASSES; step >= 1; step--) begin
      if (eligible[(int'(current) + step) % CLASSES]) begin
        next_found = 1'b1;
        next_class = CLASS_BITS'((int'(current) + step) % CLASSES);
      end
    end
  end

  assign chosen_valid = keep || next_found;
  assign chosen = keep ? current : next_class;
  assign take_tag = chosen_valid && !has_tag[chosen];

  // Holding registers
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (!rst_n) begin
        held[c] <= 1'b0;
        has_tag[c] <= 1'b0;
        hold_payload[c] <= '0;
        hold_id[c] <= '0;
        hold_tag[c] <= '0;
      end else if (load[c]) begin
        held[c] <= 1'b1;
        has_tag[c] <= 1'b0;
        hold_payload[c] <= req_payload[c];
        hold_id[c] <= req_id[c];
      end else if (granting[c] || drop) begin
        held[c] <= 1'b0;
        has_tag[c] <= 1'b0;
      end else if (take_tag && (chosen == CLASS_BITS'(c))) begin
        has_tag[c] <= 1'b1;
        hold_tag[c] <= free_tag;
      end
    end
  end

  // Port request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_payload <= '0;
      port_tag <= '0;
      current <= '0;
      dwell <= '0;
    end else begin
      port_valid <= chosen_valid;
      if (chosen_valid) begin
        port_payload <= hold_payload[chosen];
        port_tag <= has_tag[chosen] ? hold_tag[chosen] : free_tag;
        current <= chosen;
      end
      dwell <= keep ? dwell + 3'd1 : 3'd0;
    end
  end

  // Abort window
  always_ff @(posedge clk) begin
    if (!rst_n || !aborting)
      abort_count <= '0;
    else if (abort_count != 4'(ABORT_WINDOW))
      abort_count <= abort_count + 4'd1;
  end

  // Tag table
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n) begin
        busy[t] <= 1'b0;
        tag_class[t] <= '0;
        tag_id[t] <= '0;
      end else if (take_tag && (free_tag == 5'(t))) begin
        busy[t] <= 1'b1;
        tag_class[t] <= chosen;
        tag_id[t] <= hold_id[chosen];
      end else begin
        if (response_valid && response_last && (response_tag == 5'(t)))
          busy[t] <= 1'b0;
        for (int c = 0; c < CLASSES; c++) begin
          if (drop && held[c] && has_tag[c] && !granting[c] && (hold_tag[c] == 5'(t)))
            busy[t] <= 1'b0;
        end
      end
    end
  end

  // Response steering
  always_comb begin
    response_class = '0;
    if (response_valid)
      response_class[tag_class[response_tag]] = 1'b1;
  end

  assign response_id = tag_id[response_tag];

  assign idle = !(|held) && !(|busy);

  // ASSERTIONS
  logic [CLASSES-1:0] holds_response_tag;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      holds_response_tag[c] = held[c] && has_tag[c] && (hold_tag[c] == response_tag);
    end
  end

  grant_names_held_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    grant |-> (|granting))
    else $error("grant for tag %0d that no held request carries", grant_tag);

  granted_tag_leaves_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    grant |=> !(port_valid && (port_tag == $past(grant_tag))))
    else $error("granted tag still presented");

  presented_tag_is_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    port_valid |-> busy[port_tag]);

  response_for_outstanding_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    response_valid |-> (busy[response_tag] && !(|holds_response_tag)))
    else $error("response for tag %0d that is not outstanding", response_tag);

  generate
    for (genvar a = 0; a < CLASSES; a++) begin : g_unique_a
      for (genvar b = a + 1; b < CLASSES; b++) begin : g_unique_b
        held_tags_unique: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          !(held[a] && has_tag[a] && held[b] && has_tag[b] && (hold_tag[a] == hold_tag[b])));
      end
    end
  endgenerate

endmodule
