`timescale 1ns / 1ps

module mte_top_tb_apb
  import mte_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 2000;
  localparam realtime DRIVE_DELAY = 1.0ns;

  // expected outcome of an access
  localparam int OKAY = 0;
  localparam int ERROR = 1;

  bit          abandoned = 0;        // the last access was cut by presetn
  bit          last_error = 0;       // PSLVERR of the last access
  int unsigned accesses = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  // One APB4 transfer. Setup starts at the next rising edge of pclk; presetn
  // low at an edge abandons the transfer, as the requester resets with it.
  // Signals change DRIVE_DELAY after the edge: the simulator may show a
  // process's update at the edge itself to the design's flops.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    int unsigned waited;
    @(posedge pclk);
    #(DRIVE_DELAY);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    pstrb = write ? strobe : 4'h0;
    pprot = 3'b010;
    abandoned = 0;
    accesses++;
    @(posedge pclk);
    if (!presetn) abandoned = 1;
    #(DRIVE_DELAY);
    penable = 1'b1;
    waited = 0;
    while (!abandoned) begin
      @(posedge pclk);
      if (!presetn) abandoned = 1;
      else if (pready === 1'b1) break;
      else if (pready !== 1'b0) bench_fail($sformatf("pready unknown in an access to 0x%03h", address));
      waited++;
      if (waited > WAIT_LIMIT) bench_fail($sformatf("APB access to 0x%03h never completed", address));
    end
    read_data = prdata;
    error = pslverr;
    last_error = error;
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    if (!abandoned && (error === 1'bx || (!write && !error && $isunknown(read_data))))
      bench_fail($sformatf("unknown PSLVERR or PRDATA from 0x%03h", address));
  endtask

  // One APB4 transfer that the requester leaves at the falling edge of
  // presetn, as it resets with it: psel and penable fall at once, not at the
  // next pclk edge as in access above, and the task returns then (within
  // DRIVE_DELAY if presetn falls while it waits to drive), so that the next
  // access can start in the first pclk cycle after presetn rises. abandoned
  // is 1 if presetn cut the transfer before it completed; read_data and
  // error are then 0.
  int cut_phase = 0;                 // 1: transfer under way, 2: completed, psel still high

  always @(negedge presetn) begin
    if (cut_phase != 0) begin
      if (cut_phase == 1) abandoned = 1;
      psel = 1'b0;
      penable = 1'b0;
    end
  end

  task automatic access_cut(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    int unsigned waited;
    read_data = 32'h0;
    error = 1'b0;
    abandoned = 0;
    @(posedge pclk);
    cut_phase = 1;
    if (!presetn) abandoned = 1;
    if (!abandoned) #(DRIVE_DELAY);
    if (!abandoned) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = write ? data : 32'h0;
      pstrb = write ? strobe : 4'h0;
      pprot = 3'b010;
      accesses++;
      @(posedge pclk or negedge presetn);
      if (!presetn) abandoned = 1;
    end
    if (!abandoned) #(DRIVE_DELAY);
    if (!abandoned) penable = 1'b1;
    waited = 0;
    while (!abandoned) begin
      @(posedge pclk or negedge presetn);
      if (!presetn) abandoned = 1;
      if (abandoned || pready === 1'b1) break;
      if (pready !== 1'b0) bench_fail($sformatf("pready unknown in an access to 0x%03h", address));
      waited++;
      if (waited > WAIT_LIMIT) bench_fail($sformatf("APB access to 0x%03h never completed", address));
    end
    if (!abandoned) begin
      cut_phase = 2;
      read_data = prdata;
      error = pslverr;
      last_error = error;
      #(DRIVE_DELAY);
      psel = 1'b0;
      penable = 1'b0;
      if (error === 1'bx || (!write && !error && $isunknown(read_data)))
        bench_fail($sformatf("unknown PSLVERR or PRDATA from 0x%03h", address));
    end else begin
      psel = 1'b0;
      penable = 1'b0;
    end
    cut_phase = 0;
  endtask

  // TRANSFER SERVER
  // Every checked transfer runs in this one process, so that the simulator
  // builds the access code once rather than at each call.
  bit          request_pending = 0;
  bit          request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  int          request_expect = OKAY;
  bit          request_compare = 0;
  logic [31:0] request_expected = '0;
  string       request_what = "";
  logic [31:0] result_data = '0;

  initial begin
    logic [31:0] data;
    bit          error;
    string       kind;
    forever begin
      wait (request_pending);
      access(request_write, request_address, request_data, request_strobe, data, error);
      result_data = data;
      kind = request_write ? "write" : "read";
      if (!abandoned) begin
        if (request_expect == OKAY && error)
          bench_fail($sformatf("APB %s of 0x%03h got PSLVERR", kind, request_address));
        if (request_expect == ERROR && !error)
          bench_fail($sformatf("APB %s of 0x%03h completed without the expected PSLVERR", kind, request_address));
        if (!request_write && error && data !== 32'h0)
          bench_fail($sformatf("APB read of 0x%03h with PSLVERR returned 0x%08h, not 0", request_address, data));
        if (request_compare && data !== request_expected)
          bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", request_what, request_address,
                               data, request_expected));
      end
      request_pending = 0;
    end
  end

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input int expect_error, input bit compare,
                          input logic [31:0] expected, input string what);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_expect = expect_error;
    request_compare = compare;
    request_expected = expected;
    request_what = what;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input int expect_error = OKAY,
                       input logic [3:0] strobe = 4'hF);
    transfer(1'b1, address, data, strobe, expect_error, 1'b0, 32'h0, "");
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input int expect_error = OKAY);
    transfer(1'b0, address, 32'h0, 4'h0, expect_error, 1'b0, 32'h0, "");
    data = result_data;
  endtask

  task automatic expect_value(input logic [11:0] address, input logic [31:0] expected, input string what);
    transfer(1'b0, address, 32'h0, 4'h0, OKAY, 1'b1, expected, what);
  endtask

endmodule
