set clock_tree_built 1
source flow/load.tcl

# TIMING ON EXTRACTED WIRES
# The last repairs on the routed layout, each round routed and extracted
# again, with the platform's extraction rules. No buffer is taken out, since
# every port keeps the buffer next to its pin.
set rules $platform/rcx_patterns.rules
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $rules] -repair_args {-skip_buffer_removal} \
    -design_args [list -slew_margin $slew_margin]

# FILLERS
filler_placement [lmap vt {L SL} { string cat FILLER*_ASAP7_75t_$vt }]
connect_supplies
check_placement -verbose

# WIRING
set opens [check_wiring]
puts "wiring faults: $opens"
set markers [finish_route]
puts "routing markers: $markers"

# RESULTS
extract_parasitics -ext_model_file $rules
report_stage $::env(FLOW_REPORT)
save_stage
set stem [file rootname $::env(FLOW_OUTPUT)]
write_def $stem.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $stem.v
write_spef $stem.spef
