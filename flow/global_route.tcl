set clock_tree_built 1
source flow/load.tcl

# GLOBAL ROUTE
global_route -congestion_report_file [file rootname $::env(FLOW_OUTPUT)]_congestion.rpt
repair_antennas

# TIMING ON ROUTES
# No buffer is taken out, since every port keeps the buffer next to its pin
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Cells that repair added or moved get their routes again
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file [file rootname $::env(FLOW_OUTPUT)]_incremental.rpt

estimate_parasitics -global_routing
report_stage $::env(FLOW_REPORT)
save_stage
