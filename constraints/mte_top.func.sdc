# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
# Shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# Scan data reaches only the scan inputs of flops, which shift alone selects
set_case_analysis 0 [get_ports {scan_in[*]}]
# Each slice drives its scan outputs through an AND with its scan enable
# (specification, scan chains), so they are 0 while shift is off; the
# slice's timing view keeps their clock-to-output arcs for shift and does
# not carry that gate. Without this the functional mode times the lockup
# latches behind them at 1 GHz. The slice bench checks scan_out = 0 in
# every cycle, also on the routed slice netlist (sign-off's gate-level
# runs), and the scan flush check finds the scan_en gate at the end of
# every slice chain.
set_case_analysis 0 [get_pins {u_slice*/scan_out[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE PORTS ON THE SOUTH EDGE
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_inputs [get_ports -filter "direction == input" {m_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {m_axi_*}]
set_input_delay {*}$core_outside -max 400 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 400 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs
set barrier_inputs [get_ports -filter "direction == input" {bar_*}]
set barrier_outputs [get_ports -filter "direction == output" {bar_*}]
set_input_delay {*}$core_outside -max 450 $barrier_inputs
set_input_delay {*}$core_outside -min 0 $barrier_inputs
set_output_delay {*}$core_outside -max 450 $barrier_outputs
set_output_delay {*}$core_outside -min 0 $barrier_outputs

# APB PORTS ON THE WEST EDGE
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# ASYNCHRONOUS RESETS
# Both resets enter only the asynchronous clears of their synchronizers;
# with test_mode at 0 the bypass gate stops them before any data pin. One
# core period keeps the two stages of each in step.
# Bound on the asynchronous resets
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# APB requests pass to clk, and acknowledges back to pclk, through two-flop
# synchronizers, and the data that they qualify are held until acknowledged.
# One core period bounds each crossing path so that the held data settle
# before the synchronized request is seen.
# Requests, address and write data into clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge, read data and interrupt into pclk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Nor has one back into pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
