// Termination detection: references in flight, idle slices, the drain and DONE.
module mte_term (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_start,
  input  logic       run_active,
  input  logic       marking_open,
  input  logic       drain,          // CTRL.DRAIN
  input  logic       roots_done,
  input  logic       barrier_empty,
  input  logic [7:0] xo_valid,       // references accepted into the input queues
  input  logic [3:0] lane_write,     // references accepted into the lanes
  input  logic [7:0] sts_tested,
  input  logic [7:0] sts_idle,
  input  logic [7:0] sts_drained,
  input  logic       aw_idle,
  output logic       ctl_drain,
  output logic       feed_closed,    // bar_ready must fall
  output logic       marking_end,
  output logic       run_done
);

  localparam logic [2:0] QUIET_CYCLES = 3'd7;    // eight consecutive cycles: 0 to 7
  localparam logic [2:0] CLOSE_AFTER = 3'd4;     // quiet cycles before bar_ready falls
  localparam logic [3:0] DRAIN_SETTLE = 4'd15;   // sts_drained round trip after ctl_drain

  typedef enum logic [1:0] {
    TERM_IDLE,
    TERM_MARK,
    TERM_DRAIN,
    TERM_DONE
  } term_state_t;

  term_state_t state;
  logic [11:0] accepted_q;
  logic [7:0]  tested_q;
  logic [7:0]  idle_q;
  logic [7:0]  drained_q;
  logic [3:0]  accepted_sum;
  logic [3:0]  tested_sum;
  logic [11:0] in_flight;
  logic        pipeline_clear;
  logic        quiet;
  logic [2:0]  quiet_count;
  logic [3:0]  drain_wait;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      accepted_q <= '0;
      tested_q <= '0;
    end else begin
      accepted_q <= {lane_write, xo_valid};
      tested_q <= sts_tested;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      drained_q <= '0;
    end else begin
      idle_q <= sts_idle;
      drained_q <= sts_drained;
    end
  end

  // IN-FLIGHT COUNT
  // Up to twelve references in and eight tests out per cycle: the pulses are
  // counted in one stage and added in the next, with equal latency.
  logic [3:0] accepted_ones;
  logic [3:0] tested_ones;

  always_comb begin
    accepted_ones = '0;
    tested_ones = '0;
    for (int i = 0; i < 12; i++) begin
      accepted_ones = accepted_ones + 4'(accepted_q[i]);
    end
    for (int i = 0; i < 8; i++) begin
      tested_ones = tested_ones + 4'(tested_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      accepted_sum <= '0;
      tested_sum <= '0;
    end else begin
      accepted_sum <= accepted_ones;
      tested_sum <= tested_ones;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start)
      in_flight <= '0;
    else
      in_flight <= in_flight + 12'(accepted_sum) - 12'(tested_sum);
  end

  assign pipeline_clear = (accepted_q == 12'd0) && (accepted_sum == 4'd0);

  assign quiet = marking_open && drain && roots_done && barrier_empty && pipeline_clear
                 && (in_flight == 12'd0) && (idle_q == 8'hff);

  // RUN END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TERM_IDLE;
      quiet_count <= '0;
      drain_wait <= '0;
      ctl_drain <= 1'b0;
      run_done <= 1'b0;
    end else begin
      ctl_drain <= 1'b0;
      run_done <= 1'b0;

      if (run_start) begin
        state <= TERM_MARK;
        quiet_count <= '0;
      end else if (!run_active) begin
        state <= TERM_IDLE;
      end else begin
        case (state)
          TERM_MARK: begin
            if (!quiet) begin
              quiet_count <= '0;
            end else if (quiet_count == QUIET_CYCLES) begin
              state <= TERM_DRAIN;
              ctl_drain <= 1'b1;
              drain_wait <= DRAIN_SETTLE;
            end else begin
              quiet_count <= quiet_count + 3'd1;
            end
          end

          TERM_DRAIN: begin
            if (drain_wait != 4'd0) begin
              drain_wait <= drain_wait - 4'd1;
            end else if ((drained_q == 8'hff) && aw_idle) begin
              state <= TERM_DONE;
              run_done <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign marking_end = (state == TERM_DRAIN) || (state == TERM_DONE);

  // The barrier feed closes after four quiet cycles, so that no beat can be
  // taken after the decision. feed_closed is registered and bar_ready after
  // it, so bar_ready is low from the sixth quiet cycle: a beat taken before
  // is in the input register by then and breaks the count, and one offered
  // later is seen through bar_valid before the eighth.
  always_ff @(posedge clk) begin
    if (!rst_n)
      feed_closed <= 1'b0;
    else
      feed_closed <= marking_end || ((state == TERM_MARK) && (quiet_count >= CLOSE_AFTER));
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (in_flight + 12'(accepted_sum)) >= 12'(tested_sum));

endmodule
