// Memory arbiter: slice and root-fetch requests onto the AXI manager, responses back to the slices.
module mte_arb (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              run_active,      // a run is marking or draining
  // slice read requests
  input  logic [7:0]        mrd_valid,
  input  logic [7:0]        mrd_hdr,
  input  logic [7:0][42:0]  mrd_addr,        // bits 47:5
  input  logic [7:0][3:0]   mrd_len,
  input  logic [7:0][4:0]   mrd_tag,
  output logic [7:0]        mrd_gnt,
  output logic [7:0][4:0]   mrd_gnt_tag,
  // slice write requests
  input  logic [7:0]        mwr_valid,
  input  logic [7:0][43:0]  mwr_addr,        // bits 47:4
  input  logic [7:0][127:0] mwr_data,
  input  logic [7:0][4:0]   mwr_tag,
  output logic [7:0]        mwr_gnt,
  output logic [7:0][4:0]   mwr_gnt_tag,
  // responses to the slices
  output logic [7:0]        mrs_valid,
  output logic [7:0][4:0]   mrs_tag,
  output logic [7:0][255:0] mrs_data,
  output logic [7:0]        mrs_last,
  output logic [7:0]        mrs_err,
  output logic [7:0]        mwb_valid,
  output logic [7:0][4:0]   mwb_tag,
  output logic [7:0]        mwb_err,
  // spill state
  input  logic [7:0]        sts_spilling,
  output logic              spill_any,
  // root fetch, source 8
  input  logic              root_valid,
  input  logic [42:0]       root_addr,
  input  logic [3:0]        root_len,
  output logic              root_grant,
  output logic              root_beat_valid,
  output logic [3:0][47:0]  root_beat_word,
  // errors and outstanding transactions
  output logic              read_error,
  output logic              write_error,
  output logic [7:0]        slice_error,     // an error response went to this slice
  output logic              ar_idle,
  output logic              aw_idle,
  output logic              grants_off,      // no grant can follow
  // AXI4 manager
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [8:0]        m_axi_arid,
  output logic [47:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [8:0]        m_axi_rid,
  input  logic [255:0]      m_axi_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]        m_axi_rresp,     // bit 1 alone marks SLVERR and DECERR
  // verilator lint_on UNUSEDSIGNAL
  input  logic              m_axi_rlast,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [8:0]        m_axi_awid,
  output logic [47:0]       m_axi_awaddr,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,
  input  logic [8:0]        m_axi_bid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]        m_axi_bresp      // bit 1 alone marks SLVERR and DECERR
  // verilator lint_on UNUSEDSIGNAL
);

  localparam logic [3:0] ROOT_SOURCE = 4'd8;
  localparam int AR_WIDTH = 9 + 43 + 4;
  localparam int AW_WIDTH = 8 + 44;
  localparam int W_WIDTH = 2 + 128;

  // REQUEST REGISTERS
  logic [7:0]         read_request;
  logic [7:0][42:0]   read_addr_q;
  logic [7:0][3:0]    read_len_q;
  logic [7:0][4:0]    read_tag_q;
  logic [7:0]         write_request_q;
  logic [7:0][43:0]   write_addr_q;
  logic [7:0][127:0]  write_data_q;
  logic [7:0][4:0]    write_tag_q;

  mte_arb_hook u_hook (
    .clk          (clk),
    .rst_n        (rst_n),
    .mrd_valid    (mrd_valid),
    .mrd_hdr      (mrd_hdr),
    .sts_spilling (sts_spilling),
    .read_request (read_request),
    .spill_any    (spill_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_request_q <= '0;
    else
      write_request_q <= mwr_valid;
  end

  always_ff @(posedge clk) begin
    read_addr_q <= mrd_addr;
    read_len_q <= mrd_len;
    read_tag_q <= mrd_tag;
    write_addr_q <= mwr_addr;
    write_data_q <= mwr_data;
    write_tag_q <= mwr_tag;
  end

  // GRANT ENABLE
  // run_active comes from the register block at the west end of the strip,
  // so it is registered here before it gates the requests.
  logic grant_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_enable <= 1'b0;
    else
      grant_enable <= run_active;
  end

  // READ ARBITRATION
  // A granted source is ignored for three cycles: its request register still
  // shows the granted tag until the slice has seen the grant.
  logic [8:0]          read_held;
  logic [8:0][1:0]     read_hold;
  logic [8:0]          read_candidate;
  logic [8:0]          read_grant;
  logic                ar_space;
  logic                ar_issue_valid;
  logic [AR_WIDTH-1:0] ar_issue;
  logic [AR_WIDTH-1:0] ar_selected;
  logic                ar_stage_space;
  logic                ar_move;
  logic [AR_WIDTH-1:0] ar_out;
  logic                read_granted_q;

  // The held flag is a register of its own to keep the request path short
  for (genvar s = 0; s < 9; s++) begin : g_read_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_hold[s] <= 2'd0;
        read_held[s] <= 1'b0;
      end else if (read_grant[s]) begin
        read_hold[s] <= 2'd3;
        read_held[s] <= 1'b1;
      end else if (read_held[s]) begin
        read_hold[s] <= read_hold[s] - 2'd1;
        read_held[s] <= (read_hold[s] != 2'd1);
      end
    end
  end

  assign ar_space = !ar_issue_valid || ar_stage_space;
  assign read_candidate = {root_valid, read_request} & ~read_held & {9{grant_enable && ar_space}};

  mte_rr_arbiter #(
    .N (9)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_candidate),
    .grant   (read_grant)
  );

  always_comb begin
    ar_selected = {AR_WIDTH{read_grant[8]}} & {ROOT_SOURCE, 5'd0, root_addr, root_len};
    for (int s = 0; s < 8; s++) begin
      ar_selected = ar_selected
        | ({AR_WIDTH{read_grant[s]}} & {1'b0, 3'(s), read_tag_q[s], read_addr_q[s], read_len_q[s]});
    end
  end

  // Read issue register
  assign ar_move = ar_issue_valid && ar_stage_space;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ar_issue_valid <= 1'b0;
    else if (|read_grant)
      ar_issue_valid <= 1'b1;
    else if (ar_move)
      ar_issue_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ar_space)
      ar_issue <= ar_selected;
  end

  // Grant pulses name the tag held in the request register when granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrd_gnt <= '0;
      root_grant <= 1'b0;
      read_granted_q <= 1'b0;
    end else begin
      mrd_gnt <= read_grant[7:0];
      root_grant <= read_grant[8];
      read_granted_q <= |read_grant;
    end
  end

  always_ff @(posedge clk) begin
    mrd_gnt_tag <= read_tag_q;
  end

  // AR port register
  mte_out_stage #(
    .WIDTH (AR_WIDTH)
  ) u_ar_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ar_move),
    .in_data   (ar_issue),
    .in_space  (ar_stage_space),
    .out_valid (m_axi_arvalid),
    .out_data  (ar_out),
    .out_ready (m_axi_arready)
  );

  assign m_axi_arid = ar_out[AR_WIDTH-1 -: 9];
  assign m_axi_araddr = {ar_out[46:4], 5'd0};
  assign m_axi_arlen = {4'd0, ar_out[3:0]};

  // WRITE ARBITRATION
  logic [7:0]          write_held;
  logic [7:0][1:0]     write_hold;
  logic [7:0]          write_candidate;
  logic [7:0]          write_grant;
  logic                w_space;
  logic                w_issue_valid;
  logic [7:0]          w_issue_id;
  logic [43:0]         w_issue_addr;
  logic [127:0]        w_issue_data;
  logic [7:0]          w_selected_id;
  logic [43:0]         w_selected_addr;
  logic [127:0]        w_selected_data;
  logic                aw_stage_space;
  logic                w_stage_space;
  logic                w_move;
  logic [AW_WIDTH-1:0] aw_out;
  logic [W_WIDTH-1:0]  w_out;
  logic                write_granted_q;

  for (genvar s = 0; s < 8; s++) begin : g_write_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_hold[s] <= 2'd0;
        write_held[s] <= 1'b0;
      end else if (write_grant[s]) begin
        write_hold[s] <= 2'd3;
        write_held[s] <= 1'b1;
      end else if (write_held[s]) begin
        write_hold[s] <= write_hold[s] - 2'd1;
        write_held[s] <= (write_hold[s] != 2'd1);
      end
    end
  end

  assign w_space = !w_issue_valid || (aw_stage_space && w_stage_space);
  assign write_candidate = write_request_q & ~write_held & {8{grant_enable && w_space}};

  mte_rr_arbiter #(
    .N (8)
  ) u_write_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_candidate),
    .grant   (write_grant)
  );

  // Write gather
  always_comb begin
    w_selected_id = '0;
    w_selected_addr = '0;
    w_selected_data = '0;
    for (int s = 0; s < 8; s++) begin
      w_selected_id = w_selected_id | ({8{write_grant[s]}} & {3'(s), write_tag_q[s]});
      w_selected_addr = w_selected_addr | ({44{write_grant[s]}} & write_addr_q[s]);
      w_selected_data = w_selected_data | ({128{write_grant[s]}} & write_data_q[s]);
    end
  end

  // Write issue register: AW and W of one write leave it together
  assign w_move = w_issue_valid && aw_stage_space && w_stage_space;

  always_ff @(posedge clk) begin
    if (!rst_n)
      w_issue_valid <= 1'b0;
    else if (|write_grant)
      w_issue_valid <= 1'b1;
    else if (w_move)
      w_issue_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (w_space) begin
      w_issue_id <= w_selected_id;
      w_issue_addr <= w_selected_addr;
      w_issue_data <= w_selected_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mwr_gnt <= '0;
      write_granted_q <= 1'b0;
    end else begin
      mwr_gnt <= write_grant;
      write_granted_q <= |write_grant;
    end
  end

  always_ff @(posedge clk) begin
    mwr_gnt_tag <= write_tag_q;
  end

  // AW and W port registers
  mte_out_stage #(
    .WIDTH (AW_WIDTH)
  ) u_aw_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_move),
    .in_data   ({w_issue_id, w_issue_addr}),
    .in_space  (aw_stage_space),
    .out_valid (m_axi_awvalid),
    .out_data  (aw_out),
    .out_ready (m_axi_awready)
  );

  // The beat half is chosen by address bit 4; both strobe polarities are
  // registered so that every strobe pin leaves a flop.
  mte_out_stage #(
    .WIDTH (W_WIDTH)
  ) u_w_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_move),
    .in_data   ({w_issue_addr[0], !w_issue_addr[0], w_issue_data}),
    .in_space  (w_stage_space),
    .out_valid (m_axi_wvalid),
    .out_data  (w_out),
    .out_ready (m_axi_wready)
  );

  assign m_axi_awid = {1'b0, aw_out[AW_WIDTH-1 -: 8]};
  assign m_axi_awaddr = {aw_out[43:0], 4'd0};
  assign m_axi_wdata = {w_out[127:0], w_out[127:0]};
  assign m_axi_wstrb = {{16{w_out[129]}}, {16{w_out[128]}}};
  assign m_axi_wlast = 1'b1;

  // READ RESPONSES
  logic         rready_q;
  logic         r_valid_q;
  logic [8:0]   r_id_q;
  logic [255:0] r_data_q;
  logic         r_error_q;
  logic         r_last_q;
  logic [3:0]   r_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      r_valid_q <= m_axi_rvalid && rready_q;
    end
  end

  // EXOKAY and OKAY are both success: only resp[1] is kept
  always_ff @(posedge clk) begin
    r_id_q <= m_axi_rid;
    r_data_q <= m_axi_rdata;
    r_error_q <= m_axi_rresp[1];
    r_last_q <= m_axi_rlast;
  end

  assign m_axi_rready = rready_q;
  assign r_source = r_id_q[8:5];

  // Broadcast registers beside each slice, clocked only for that slice's beats
  for (genvar s = 0; s < 8; s++) begin : g_read_return
    logic hit;
    logic gclk;

    assign hit = r_valid_q && (r_source == 4'(s));

    always_ff @(posedge clk) begin
      if (!rst_n)
        mrs_valid[s] <= 1'b0;
      else
        mrs_valid[s] <= hit;
    end

    mte_clk_gate u_gate (
      .clk       (clk),
      .enable    (hit),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    // Each slice's element has its own gated clock
    // verilator lint_off MULTIDRIVEN
    always_ff @(posedge gclk) begin
      mrs_tag[s] <= r_id_q[4:0];
      mrs_data[s] <= r_data_q;
      mrs_last[s] <= r_last_q;
      mrs_err[s] <= r_error_q;
    end
    // verilator lint_on MULTIDRIVEN
  end

  assign root_beat_valid = r_valid_q && (r_source == ROOT_SOURCE);

  for (genvar i = 0; i < 4; i++) begin : g_root_word
    assign root_beat_word[i] = r_data_q[64*i +: 48];
  end

  // WRITE RESPONSES
  logic       bready_q;
  logic       b_valid_q;
  logic [8:0] b_id_q;
  logic       b_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q <= m_axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q <= m_axi_bid;
    b_error_q <= m_axi_bresp[1];
  end

  assign m_axi_bready = bready_q;

  for (genvar s = 0; s < 8; s++) begin : g_write_return
    always_ff @(posedge clk) begin
      if (!rst_n)
        mwb_valid[s] <= 1'b0;
      else
        mwb_valid[s] <= b_valid_q && (b_id_q[8:5] == 4'(s));
    end

    always_ff @(posedge clk) begin
      mwb_tag[s] <= b_id_q[4:0];
      mwb_err[s] <= b_error_q;
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
      write_error <= 1'b0;
      slice_error <= '0;
    end else begin
      read_error <= r_valid_q && r_error_q;
      write_error <= b_valid_q && b_error_q;
      for (int s = 0; s < 8; s++) begin
        slice_error[s] <= (r_valid_q && r_error_q && (r_source == 4'(s)))
                       || (b_valid_q && b_error_q && (b_id_q[8:5] == 4'(s)));
      end
    end
  end

  // OUTSTANDING TRANSACTIONS
  // Counted from the grant, so a request waiting in the port registers counts.
  logic [9:0] ar_count;
  logic [9:0] aw_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_count <= '0;
      aw_count <= '0;
    end else begin
      ar_count <= ar_count + 10'(read_granted_q) - 10'(r_valid_q && r_last_q);
      aw_count <= aw_count + 10'(write_granted_q) - 10'(b_valid_q);
    end
  end

  // grants_off says that no grant was made in the cycle before, so a grant
  // made earlier is already counted when ar_idle and aw_idle are read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_idle <= 1'b1;
      aw_idle <= 1'b1;
      grants_off <= 1'b1;
    end else begin
      ar_idle <= (ar_count == 10'd0) && !read_granted_q;
      aw_idle <= (aw_count == 10'd0) && !write_granted_q;
      grants_off <= !grant_enable;
    end
  end

  // CHECKS
  // rst_n also resets the mesh stop's side of the AXI port, so after reset
  // every response answers a request issued since.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (r_valid_q && r_last_q) |-> (ar_count != 10'd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) b_valid_q |-> (aw_count != 10'd0));
  assert property (@(posedge clk) !rst_n |=> !m_axi_rready && !m_axi_bready);

endmodule
