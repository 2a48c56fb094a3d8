if {[info exists ::env(FLOW_CLOCK_TREE)]} {
    set clock_tree_built 1
}
source flow/load.tcl

# TIMING VIEW
# One corner a run: with several loaded, every view would take the slow
# corner's clock-to-output. The clock port's drive is taken off, since the
# model would add it to every arc; the top gives its own.
set corner [lindex $corners 0]
set_drive 0 [get_ports clk]

# The scan ports are held by case analysis in the functional mode; the view
# keeps their arcs, so that the top can time its chains through the slice.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# Placed views time estimated wires, routed ones the extracted parasitics
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name mte_slice_$corner -cell_name mte_slice $::env(FLOW_OUTPUT)

# ABSTRACT
# M1 to M5 are closed over the whole slice; the top routes over it on M6
# and M7 alone.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
