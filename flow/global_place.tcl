source flow/load.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# A margin on slew covers the difference between the estimated and the
# extracted wires
repair_design -slew_margin $slew_margin

save_stage
