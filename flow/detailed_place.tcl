source flow/load.tcl

# LEGAL PLACEMENT
detailed_placement

# Spares keep their legal places from here on. The flops are free for the
# clock tree, and improving the placement drew two of them at the top 60 um
# towards their chain neighbours. So do the respin hook's registers and
# their anchors: improving the placement drew the header flags up to 60 um
# from the read requests, towards the slices that feed them.
set hook_patterns {}
foreach {movers anchors} $hook_beside {
    lappend hook_patterns $movers $anchors
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set held [string match spare_* $name]
    foreach pattern $hook_patterns {
        if {[string match $pattern $name]} {
            set held 1
        }
    }
    if {$held} {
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
