source flow/load.tcl

# LEGAL PLACEMENT
detailed_placement

# Spares keep their legal places from here on. The flops are free for the
# clock tree, and improving the placement drew two of them at the top 60 um
# towards their chain neighbours.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
improve_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_stage $::env(FLOW_REPORT)
save_stage
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file rootname $::env(FLOW_OUTPUT)].v
