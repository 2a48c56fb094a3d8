`timescale 1ns / 1ps

package mte_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] HEAP_BASE_LO   = 12'h010;
  localparam logic [11:0] HEAP_BASE_HI   = 12'h014;
  localparam logic [11:0] HEAP_LIMIT_LO  = 12'h018;
  localparam logic [11:0] HEAP_LIMIT_HI  = 12'h01C;
  localparam logic [11:0] BITMAP_BASE_LO = 12'h020;
  localparam logic [11:0] BITMAP_BASE_HI = 12'h024;
  localparam logic [11:0] TYPE_BASE_LO   = 12'h028;
  localparam logic [11:0] TYPE_BASE_HI   = 12'h02C;
  localparam logic [11:0] ROOT_BASE_LO   = 12'h030;
  localparam logic [11:0] ROOT_BASE_HI   = 12'h034;
  localparam logic [11:0] ROOT_COUNT     = 12'h038;
  localparam logic [11:0] SPILL_BASE_LO  = 12'h040;
  localparam logic [11:0] SPILL_BASE_HI  = 12'h044;
  localparam logic [11:0] SPILL_SIZE     = 12'h048;
  localparam logic [11:0] CTX_LIMIT      = 12'h04C;
  localparam logic [11:0] MARKED         = 12'h050;
  localparam logic [11:0] CYCLES         = 12'h054;
  localparam logic [11:0] DROPPED        = 12'h058;

  localparam logic [31:0] CTRL_START  = 32'h1;
  localparam logic [31:0] CTRL_DRAIN  = 32'h2;
  localparam logic [31:0] CTRL_ABORT  = 32'h4;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h8;

  localparam logic [31:0] STATUS_BUSY         = 32'h001;
  localparam logic [31:0] STATUS_DONE         = 32'h002;
  localparam logic [31:0] STATUS_ERROR        = 32'h004;
  localparam logic [31:0] STATUS_SPILL_ACTIVE = 32'h008;
  localparam logic [31:0] STATUS_SPILL_SEEN   = 32'h010;
  localparam logic [31:0] STATUS_READ_ERROR   = 32'h100;
  localparam logic [31:0] STATUS_WRITE_ERROR  = 32'h200;
  localparam logic [31:0] STATUS_OVERFLOW     = 32'h400;
  localparam logic [31:0] STATUS_DEFINED      = 32'h71F;

  // configuration registers with their readable bits
  localparam int CONFIG_COUNT = 15;
  localparam logic [11:0] CONFIG_ADDRESS [CONFIG_COUNT] = '{
    HEAP_BASE_LO, HEAP_BASE_HI, HEAP_LIMIT_LO, HEAP_LIMIT_HI, BITMAP_BASE_LO,
    BITMAP_BASE_HI, TYPE_BASE_LO, TYPE_BASE_HI, ROOT_BASE_LO, ROOT_BASE_HI,
    ROOT_COUNT, SPILL_BASE_LO, SPILL_BASE_HI, SPILL_SIZE, CTX_LIMIT};
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'hFFFF_E000, 32'h0000_FFFF, 32'hFFFF_E000, 32'h0000_FFFF, 32'hFFFF_FFF0,
    32'h0000_FFFF, 32'hFFFF_FFF8, 32'h0000_FFFF, 32'hFFFF_FFE0, 32'h0000_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h0000_FFFF, 32'hFFFF_FFF0, 32'hFFFF_FFFF};

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL: %s (at %0t)", reason, $time);
    $error("%s", reason);
    $finish;
  endfunction

  // one step of a 64-bit xorshift, the same in every simulator
  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

endpackage
