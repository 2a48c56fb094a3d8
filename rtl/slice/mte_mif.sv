// Slice memory interface: read and write request classes onto the registered mrd/mwr ports.
module mte_mif (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                aborting,

  // Read requesters: 0 header, 1 field, 2 type, 3 stack fill, 4 bitmap fill
  input  logic [4:0]          rq_valid,
  input  logic [4:0][47:0]    rq_addr,
  input  logic [4:0][3:0]     rq_len,
  input  logic [4:0][7:0]     rq_id,
  output logic [4:0]          rq_ready,
  output logic [4:0]          rs_valid,
  output logic [7:0]          rs_id,
  output logic [255:0]        rs_data,
  output logic                rs_last,
  output logic                rs_err,

  // Write requesters: 0 stack spill, 1 bitmap write-back
  input  logic [1:0]          wq_valid,
  input  logic [1:0][47:0]    wq_addr,
  input  logic [1:0][127:0]   wq_data,
  input  logic [1:0][7:0]     wq_id,
  output logic [1:0]          wq_ready,
  output logic [1:0]          wb_valid,
  output logic [7:0]          wb_id,
  output logic                wb_err,

  // Slice read request port
  output logic                mrd_valid,
  output logic                mrd_hdr,
  output logic [47:0]         mrd_addr,
  output logic [3:0]          mrd_len,
  output logic [4:0]          mrd_tag,
  input  logic                mrd_gnt,
  input  logic [4:0]          mrd_gnt_tag,

  // Slice write request port
  output logic                mwr_valid,
  output logic [47:0]         mwr_addr,
  output logic [127:0]        mwr_data,
  output logic [4:0]          mwr_tag,
  input  logic                mwr_gnt,
  input  logic [4:0]          mwr_gnt_tag,

  // Slice response ports
  input  logic                mrs_valid,
  input  logic [4:0]          mrs_tag,
  input  logic [255:0]        mrs_data,
  input  logic                mrs_last,
  input  logic                mrs_err,
  input  logic                mwb_valid,
  input  logic [4:0]          mwb_tag,
  input  logic                mwb_err,

  output logic                mif_idle,
  output logic                mif_err
);

  // INPUT REGISTERS
  logic                mrd_gnt_q;
  logic [4:0]          mrd_gnt_tag_q;
  logic                mwr_gnt_q;
  logic [4:0]          mwr_gnt_tag_q;
  logic                mrs_valid_q;
  logic [4:0]          mrs_tag_q;
  logic [255:0]        mrs_data_q;
  logic                mrs_last_q;
  logic                mrs_err_q;
  logic                mwb_valid_q;
  logic [4:0]          mwb_tag_q;
  logic                mwb_err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrd_gnt_q <= 1'b0;
      mrd_gnt_tag_q <= '0;
      mwr_gnt_q <= 1'b0;
      mwr_gnt_tag_q <= '0;
      mrs_valid_q <= 1'b0;
      mrs_tag_q <= '0;
      mrs_data_q <= '0;
      mrs_last_q <= 1'b0;
      mrs_err_q <= 1'b0;
      mwb_valid_q <= 1'b0;
      mwb_tag_q <= '0;
      mwb_err_q <= 1'b0;
    end else begin
      mrd_gnt_q <= mrd_gnt;
      mrd_gnt_tag_q <= mrd_gnt_tag;
      mwr_gnt_q <= mwr_gnt;
      mwr_gnt_tag_q <= mwr_gnt_tag;
      mrs_valid_q <= mrs_valid;
      mrs_tag_q <= mrs_tag;
      mrs_data_q <= mrs_data;
      mrs_last_q <= mrs_last;
      mrs_err_q <= mrs_err;
      mwb_valid_q <= mwb_valid;
      mwb_tag_q <= mwb_tag;
      mwb_err_q <= mwb_err;
    end
  end

  // READ CHANNEL
  logic [4:0][52:0] read_payload;
  logic [52:0]      read_port_payload;
  logic             read_idle;

  // The header flag travels in the payload so that mrd_hdr leaves a flop
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      read_payload[c] = {(c == 0), rq_len[c], rq_addr[c]};
    end
  end

  mte_mif_channel #(
    .CLASSES (5),
    .PAYLOAD (53)
  ) u_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .aborting       (aborting),
    .req_valid      (rq_valid),
    .req_payload    (read_payload),
    .req_id         (rq_id),
    .req_ready      (rq_ready),
    .port_valid     (mrd_valid),
    .port_payload   (read_port_payload),
    .port_tag       (mrd_tag),
    .grant          (mrd_gnt_q),
    .grant_tag      (mrd_gnt_tag_q),
    .response_valid (mrs_valid_q),
    .response_tag   (mrs_tag_q),
    .response_last  (mrs_last_q),
    .response_class (rs_valid),
    .response_id    (rs_id),
    .idle           (read_idle)
  );

  assign mrd_hdr = read_port_payload[52];
  assign mrd_len = read_port_payload[51:48];
  assign mrd_addr = read_port_payload[47:0];

  assign rs_data = mrs_data_q;
  assign rs_last = mrs_last_q;
  assign rs_err = mrs_err_q;

  // WRITE CHANNEL
  logic [1:0][175:0] write_payload;
  logic [175:0]      write_port_payload;
  logic              write_idle;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      write_payload[w] = {wq_data[w], wq_addr[w]};
    end
  end

  mte_mif_channel #(
    .CLASSES (2),
    .PAYLOAD (176)
  ) u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .aborting       (aborting),
    .req_valid      (wq_valid),
    .req_payload    (write_payload),
    .req_id         (wq_id),
    .req_ready      (wq_ready),
    .port_valid     (mwr_valid),
    .port_payload   (write_port_payload),
    .port_tag       (mwr_tag),
    .grant          (mwr_gnt_q),
    .grant_tag      (mwr_gnt_tag_q),
    .response_valid (mwb_valid_q),
    .response_tag   (mwb_tag_q),
    .response_last  (1'b1),
    .response_class (wb_valid),
    .response_id    (wb_id),
    .idle           (write_idle)
  );

  assign mwr_data = write_port_payload[175:48];
  assign mwr_addr = write_port_payload[47:0];

  assign wb_err = mwb_err_q;

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      mif_err <= 1'b0;
    else if ((mrs_valid_q && mrs_err_q) || (mwb_valid_q && mwb_err_q))
      mif_err <= 1'b1;
  end

  assign mif_idle = read_idle && write_idle && !mrs_valid_q && !mwb_valid_q;

  // ASSERTIONS
  read_request_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mrd_valid |-> (mrd_addr[4:0] == 5'd0));

  read_burst_in_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mrd_valid |-> ({1'b0, mrd_addr[11:5]} + {4'd0, mrd_len} < 8'd128))
    else $error("read burst crosses 4 KB");

  write_request_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mwr_valid |-> (mwr_addr[3:0] == 4'd0));

  read_grants_spaced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mrd_gnt_q |-> !($past(mrd_gnt_q, 1) || $past(mrd_gnt_q, 2) || $past(mrd_gnt_q, 3)))
    else $error("read grants closer than four cycles");

  write_grants_spaced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mwr_gnt_q |-> !($past(mwr_gnt_q, 1) || $past(mwr_gnt_q, 2) || $past(mwr_gnt_q, 3)))
    else $error("write grants closer than four cycles");

endmodule
