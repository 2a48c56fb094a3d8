`timescale 1ns / 1ps

module mte_top_tb_barrier
  import mte_tb_pkg::*;
(
  input  logic         clk,
  output logic         bar_valid,
  input  logic         bar_ready,
  output logic [191:0] bar_ref,
  input  logic         closed          // the engine may not take a beat
);

  typedef struct packed {
    logic [15:0]  delay;               // idle cycles before the beat is offered
    logic [191:0] lanes;
  } beat_t;

  beat_t       beats [$];
  int unsigned waited = 0;
  int unsigned accepted = 0;
  int unsigned offered = 0;
  int unsigned gap_percent = 0;        // chance of an extra idle cycle
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  initial begin
    bar_valid = 1'b0;
    bar_ref = '0;
  end

  function automatic void push(logic [15:0] delay, logic [191:0] lanes);
    beats.push_back('{delay: delay, lanes: lanes});
  endfunction

  function automatic int unsigned pending();
    return beats.size() + int'(bar_valid);
  endfunction

  function automatic void flush();
    beats.delete();
  endfunction

  always @(posedge clk) begin
    if (closed && bar_ready === 1'b1)
      bench_fail("bar_ready is 1 outside a started run (before START's invalidation)");
    if (bar_valid && bar_ready === 1'b1) begin
      accepted++;
      bar_valid <= 1'b0;
      waited = 0;
    end
    if ((!bar_valid || bar_ready === 1'b1) && beats.size() > 0) begin
      random_state = xorshift(random_state);
      if (waited >= int'(beats[0].delay) && int'(random_state[20:14]) % 100 >= int'(gap_percent)) begin
        bar_valid <= 1'b1;
        bar_ref <= beats[0].lanes;
        void'(beats.pop_front());
        offered++;
        waited = 0;
      end else begin
        waited++;
      end
    end
  end

endmodule
