source flow/load.tcl

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_stage $::env(FLOW_REPORT)
save_stage
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file rootname $::env(FLOW_OUTPUT)].v
