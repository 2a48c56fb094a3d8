source flow/load.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Repair's buffers that drive nothing once a pin has left their net
proc prune {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# DOMAINS
# Every SDFH, spares included, joins the chains of its clock port.
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $root]} {
        error "[$inst getName] is clocked from '$root', which has no chains"
    }
    dict lappend domain_flops $root $inst
}

# RUNS
# A flop whose output feeds the data input of one other flop alone, as in a
# synchronizer or a delay line, is chained right before it: the stage then
# still feeds only its next flop, and the chain wire is nil.
set next_of [dict create]
set has_previous [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$inst getName]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [regexp {^SDFH} [[$other getMaster] getName]]
        && ![dict exists $has_previous [$other getName]]} {
        dict set next_of [$inst getName] $other
        dict set has_previous [$other getName] 1
    }
}
proc run_from {flop} {
    set run [list $flop]
    while {[dict exists $::next_of [$flop getName]]} {
        set flop [dict get $::next_of [$flop getName]]
        lappend run $flop
    }
    return $run
}

# ORDER
# A domain's runs are cut into one group a chain by x, west to east, so that
# each chain keeps to a stripe of the core. Inside its stripe a chain goes up
# in bands of scan_band um, one way and back.
proc order_runs {runs} {
    global dbu scan_band
    set band [expr {round($scan_band * $dbu)}]
    set keyed {}
    foreach run $runs {
        lassign [center [lindex $run 0]] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $run]
    }
    concat {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# ENDS
# A chain starts at its scan input, or after the block that the input
# enters, and ends at the gate before its scan output. Where the RTL ties
# that output low, an AND2 with scan_en takes the tie's place, so that the
# output stays 0 outside shift.
proc block_pin_after {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return $iterm
            }
            if {[is_repeater $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc chain_ends {index} {
    global block db scan_enable
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set block_pin [block_pin_after $head]
    if {$block_pin ne ""} {
        regexp {\[([0-9]+)\]} [[$block_pin getMTerm] getName] -> bit
        set head [[[$block_pin getInst] findITerm "scan_out\[$bit\]"] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set gate [[driver_of $out_net] getInst]
    # Past the port's own buffer
    while {[is_repeater $gate]} {
        set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
    }
    if {[regexp {^TIELO} [[$gate getMaster] getName]]} {
        odb::dbInst_destroy $gate
        set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
        [$gate findITerm B] connect $scan_enable
        # The port keeps a buffer of its own, as every port does
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        set gate_net [odb::dbNet_create $block "scan_out_gate_${index}_y"]
        [$gate findITerm Y] connect $gate_net
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $out_net
        set bpin [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]
        set pin [lindex [$bpin getBoxes] 0]
        set core [$block getCoreArea]
        foreach cell [list $buffer $gate] {
            $cell setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
            $cell setPlacementStatus PLACED
        }
        return [list $head [$gate findITerm A] [expr {$block_pin ne ""}]]
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && $head in [sources [$iterm getNet]]} {
            set net [$iterm getNet]
            $iterm disconnect
            prune $net
            return [list $head $iterm [expr {$block_pin ne ""}]]
        }
    }
    error "scan_out\[$index\] is driven by [$gate getName], which does not take the chain"
}

# LINKS
dict for {clock indices} $scan_chains {
    if {![dict exists $domain_flops $clock]} continue
    set runs {}
    foreach flop [dict get $domain_flops $clock] {
        if {![dict exists $has_previous [$flop getName]]} {
            lappend runs [run_from $flop]
        }
    }
    set by_x [lmap run $runs { list [lindex [center [lindex $run 0]] 0] $run }]
    set runs [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
    set total [llength [dict get $domain_flops $clock]]
    set count [llength $indices]
    set part 0
    set group {}
    set groups {}
    set filled 0
    foreach run $runs {
        lappend group $run
        incr filled [llength $run]
        if {$filled >= ($part + 1) * $total / double($count) && $part < $count - 1} {
            lappend groups $group
            set group {}
            incr part
        }
    }
    lappend groups $group

    foreach index $indices group $groups {
        set chain [order_runs $group]
        lassign [chain_ends $index] head sink through_block

        # A lockup latch, open while the clock is low, holds the block's
        # last bit past the capture edge of the top's first flop.
        if {$through_block} {
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$index"]
            [$latch findITerm D] connect $head
            [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
            set head [odb::dbNet_create $block "scan_lockup_${index}_q"]
            [$latch findITerm Q] connect $head
            lassign [center [lindex $chain 0]] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
        }

        foreach flop $chain {
            set si [$flop findITerm SI]
            set old [$si getNet]
            $si disconnect
            prune $old
            $si connect $head
            set head [[$flop findITerm QN] getNet]
        }
        $sink connect $head
        puts "scan chain $index ($clock): [llength $chain] flops"
    }
}
connect_supplies

save_stage
