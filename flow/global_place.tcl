source flow/load.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

save_stage
