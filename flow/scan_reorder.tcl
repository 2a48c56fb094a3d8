# SCAN ORDER BY CLOCK LEAF
# Chains were stitched by location before the tree existed, so neighbours in
# a chain often hang on different leaves, up to 40 ps apart, and each such
# link needs hold buffers in shift. Each chain keeps its flops, its ends and
# the order in which it first meets each leaf, but takes all flops of a leaf
# in one run. A flop whose scan input is also its data input stays behind
# the flop before it, so no chain ends on a synchronizer's first stage.

proc scan_input_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The gate on a chain's last net that leads to the scan output, through
# the port's buffers
proc chain_sink {index net} {
    set port "scan_out\[$index\]"
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        while {1} {
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            if {$output eq "" || $output eq "NULL"} break
            if {[lsearch -exact [lmap bterm [$output getBTerms] { $bterm getName }] $port] >= 0} {
                return $iterm
            }
            set next ""
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [is_repeater [$load getInst]]} {
                    set next [$load getInst]
                }
            }
            if {$next eq ""} break
            set inst $next
        }
    }
    return ""
}

proc reorder_chain {index} {
    set block [ord::get_db_block]
    set lockup [$block findInst "scan_lockup_$index"]
    if {$lockup ne "NULL"} {
        set head [[$lockup findITerm Q] getNet]
    } else {
        set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    }

    # Units as stitched: a flop, or a flop with the ones glued behind it
    set units {}
    set net $head
    while {[set si [scan_input_load $net]] ne ""} {
        set flop [$si getInst]
        if {[[$flop findITerm D] getNet] eq $net && [llength $units]} {
            set last [lindex $units end]
            lset units end [concat $last [list $flop]]
        } else {
            lappend units [list $flop]
        }
        set net [[$flop findITerm QN] getNet]
    }
    set sink [chain_sink $index $net]
    if {$sink eq ""} {
        error "scan chain $index does not end at the gate of its scan output"
    }

    # Leaves in the order met
    set leaves {}
    set by_leaf [dict create]
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        set name [$leaf getName]
        if {![dict exists $by_leaf $name]} {
            lappend leaves $name
        }
        dict lappend by_leaf $name $unit
    }
    set order {}
    foreach name $leaves {
        foreach unit [dict get $by_leaf $name] {
            lappend order {*}$unit
        }
    }

    # Links again
    set changes 0
    set previous $head
    set leaf_changes 0
    set leaf ""
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr changes
        }
        set flop_leaf [[$flop findITerm CLK] getNet]
        if {$flop_leaf ne $leaf} {
            incr leaf_changes
            set leaf $flop_leaf
        }
        set previous [[$flop findITerm QN] getNet]
    }
    if {[$sink getNet] ne $previous} {
        $sink disconnect
        $sink connect $previous
    }
    puts "scan chain $index: [llength $order] flops on [llength $leaves] leaves, $changes links changed"
}

dict for {clock indices} $scan_chains {
    foreach index $indices {
        reorder_chain $index
    }
}
