# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Scan data reaches only the scan inputs of flops, which shift alone selects
set_case_analysis 0 [get_ports {scan_in[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical timing view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every slice port but rst_n and slice_id (below) meets a flop next to its
# pin, so the slice's side of a port path is a buffer and a short wire behind
# the flop's setup or clock-to-output (under 300 ps at SS with the
# uncertainty). The top keeps 700 ps of the cycle for its wires from the
# arbiter, crossbar and status registers.
source /opt/signoff/sdc.tcl
set slice_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ne "rst_n" && ![string match {slice_id*} $name]} {
        lappend slice_inputs $port
    }
}
set slice_outputs [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 700 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 700 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# The top ties slice_id to each copy's number, so it is steady from power-up:
# 100 ps cover the tie cell and its wire outside.
set_input_delay {*}$outside -max 100 [get_ports {slice_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {slice_id[*]}]

# The synchronized reset is not registered at the pin: it reaches the reset
# gate of every flop through a buffer tree, so it takes half the cycle
# inside. Outside, the top's reset flop drives it over a buffered wire.
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
