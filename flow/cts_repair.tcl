set clock_tree_built 1
source flow/load.tcl

# TIMING REPAIR
# Setup at SS and hold at FF, with the clock tree as built. The hold margin
# covers the difference between this estimate and the extracted wires, and
# the few picoseconds that a slice loses in the chip's flat timing. No
# buffer is taken out, since every port keeps the buffer next to its pin.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $::env(FLOW_REPORT)
save_stage
