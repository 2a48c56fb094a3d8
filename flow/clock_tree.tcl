source flow/load.tcl

# Clock wires are routed on M4 and M5, far below the platform's estimate
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops next to them. Their clock pins are taken off before the
# tree is built and joined to the nearest leaf net of the register tree after.
set detached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![string match $clock_detach_masters [$master getName]]} continue
    set iterm [$inst findITerm clk]
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "clock pins taken off the tree: [llength $detached]"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr $clock_ndr

source flow/scan_reorder.tcl

# Leaf nets: those that reach register clock pins with no clock gate
# between them and the clock port
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

proc leaf_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
        if {![ungated $net]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
                lappend drivers $driver
                break
            }
        }
    }
    return $drivers
}

proc distance {first second} {
    lassign [$first getAvgXY] found x1 y1
    lassign [$second getAvgXY] found x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

if {[llength $detached]} {
    set drivers [leaf_drivers]
    foreach entry $detached {
        lassign $entry iterm net
        set best ""
        foreach driver $drivers {
            set gap [distance $iterm $driver]
            if {$best eq "" || $gap < $best_gap} {
                set best $driver
                set best_gap $gap
            }
        }
        $iterm connect [$best getNet]
        puts "[[$iterm getInst] getName]/clk on [[$best getNet] getName], [format %.1f [expr {$best_gap / double($dbu)}]] um away"
    }
}

# Clocks are propagated from here on, and port budgets count from the mean
# arrival at the registers
set ::clock_tree_built 1
read_constraints

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage $::env(FLOW_REPORT)
save_stage
