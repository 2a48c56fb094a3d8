# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
# Scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open and the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Half the shift period outside. Chain 16 and the APB ports are on pclk,
# every other port on clk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] scan_in[16]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[16]}]
set apb_names [lmap port [concat $apb_inputs $apb_outputs] { get_full_name $port }]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $apb_names} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $apb_names} {
        lappend core_outputs $port
    }
}
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# CLOCK CROSSINGS
# The APB handshake crosses through two-flop synchronizers, as in the
# functional mode; one core period bounds each crossing path.
# Requests, address and write data into clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge, read data and interrupt into pclk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Nor has one back into pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# The core reset reaches the APB side at the core-reset flag's clear and,
# with test_mode at 1, through the flag's bypass. It keeps a bound like the
# other crossings, one core period after its 5 ns budget outside, which the
# timer counts from the registers' clock arrival (about 0.8 ns at SS).
set_max_delay 7000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
