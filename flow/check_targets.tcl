source flow/load.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
proc microns {value} {
    expr {$value / double($::dbu)}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# LAYERS
# The flow's top routing and supply layers are those of the level's limits.
set limits [open signoff/$level_design.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply_layer
if {$max_routing_layer ne $limit_layer} {
    fail "routing ends on $max_routing_layer, the limits on $limit_layer"
}
if {[lindex $pdn_pin_layers end] ne $limit_supply_layer} {
    fail "supply pins on $pdn_pin_layers, the limits want $limit_supply_layer"
}
set tech [ord::get_db_tech]
set highest [[$tech findLayer $limit_layer] getRoutingLevel]
# Signal wires, read from the stage's DEF once the layout is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set def_file [file rootname $::env(FLOW_INPUT_DB)].def
    if {![file exists $def_file]} {
        fail "the routed layout has no DEF beside it ($def_file)"
    } else {
        set above {}
        for {set level [expr {$highest + 1}]} {[set layer [$tech findRoutingLayer $level]] ne "NULL"} {incr level} {
            lappend above [$layer getName]
        }
        set channel [open $def_file]
        set in_nets 0
        set wired_above 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            } elseif {[regexp {^END NETS} $line]} {
                break
            } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+) } $line -> layer] && $layer in $above} {
                incr wired_above
            }
        }
        close $channel
        if {$wired_above} {
            fail "$wired_above signal wire segments lie above $limit_layer"
        }
        puts "routing: signal wires checked up to $limit_layer in $def_file"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                fail "supply [$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}

# MACROS AND KEEP-OUTS
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}
if {[info exists sram_columns]} {
    # Each SRAM master once, in its column, in order from the south edge
    foreach {edge orientation masters} $sram_columns {
        set below [$core yMin]
        foreach master $masters {
            set found [instances_of_master $master]
            if {[llength $found] != 1} {
                fail "[llength $found] instances of $master"
                continue
            }
            set sram [lindex $found 0]
            set box [$sram getBBox]
            if {[$sram getOrient] ne $orientation} {
                fail "[$sram getName] is [$sram getOrient], not $orientation"
            }
            if {$edge eq "east" && [$box xMax] != [$core xMax]} {
                fail "[$sram getName] is off the east edge of the core"
            }
            if {$edge eq "west" && [$box xMin] != [$core xMin]} {
                fail "[$sram getName] is off the west edge of the core"
            }
            if {[$box yMin] < $below} {
                fail "[$sram getName] is out of its column's order"
            }
            set below [$box yMax]
        }
    }
}
if {[info exists block_master]} {
    # Slices in one row at the top of the strip, upright, with even channels
    set row {}
    foreach slice [instances_of_master $block_master] {
        lappend row [list [[$slice getBBox] xMin] $slice]
    }
    set row [lsort -integer -index 0 $row]
    set previous {}
    set channels {}
    foreach item $row {
        set slice [lindex $item 1]
        set box [$slice getBBox]
        if {[$slice getOrient] ne "R0"} {
            fail "[$slice getName] is [$slice getOrient], not R0"
        }
        if {abs([microns [$box yMin]] - $strip_height) > 0.001} {
            fail "[$slice getName] is not on the strip's north edge"
        }
        if {$previous ne ""} {
            set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            lappend channels $channel
            if {$channel < 10.0 || $channel > 12.0} {
                fail "channel of [format %.3f $channel] um west of [$slice getName]"
            }
        }
        set previous $slice
    }
    if {[llength $row] != 8} {
        fail "[llength $row] slices"
    }
    if {[llength $channels]} {
        puts [format "channels between slices: %.3f to %.3f um (at most 12)" \
            [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
    }
}

# No cell within a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
            [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
            fail "[$inst getName] inside the keep-out of [$macro getName]"
        }
    }
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {[info exists utilization_target] && abs($utilization - $utilization_target) > 2.0} {
    fail [format "utilization %.1f%% is off the target of %.0f%%" $utilization $utilization_target]
}

# PINS
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [pin_box $bterm]
    if {$box eq ""} {
        fail "pin [$bterm getName] is not placed"
        continue
    }
    set layer [[$box getTechLayer] getName]
    if {[$box yMin] == [$die yMin]} {
        set edge bottom
    } elseif {[$box xMin] == [$die xMin]} {
        set edge left
    } elseif {[$box xMax] == [$die xMax]} {
        set edge right
    } else {
        set edge top
    }
    dict set edges [$bterm getName] [list $edge $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[info exists pin_edge]} {
    dict for {name place} $edges {
        lassign $place edge layer
        if {$edge ne $pin_edge || $layer ni $pin_layers} {
            fail "pin $name on the $edge edge on $layer"
        }
    }
}
if {[info exists south_pins]} {
    # The frozen south order, and the west edge for the rest
    set order {}
    foreach name $south_pins {
        lappend order {*}[port_bits $name]
    }
    set last -1
    foreach bit $order {
        lassign [dict get $edges $bit] edge layer x
        if {$edge ne "bottom"} {
            fail "pin $bit on the $edge edge"
        }
        if {$x <= $last} {
            fail "pin $bit out of the south order"
        }
        set last $x
    }
    foreach name $west_pins {
        foreach bit [port_bits $name] {
            if {[lindex [dict get $edges $bit] 0] ne "left"} {
                fail "pin $bit not on the west edge"
            }
        }
    }
}

# SCAN
# Every functional flop is an LVT scan flop with its enable on scan_en. A
# reset synchronizer's stages alone have no scan twin. Nets are followed
# back through the buffers that repair puts in.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN} $master]} {
        fail "[$inst getName] is a plain $master"
    }
    if {[regexp {^(DFF|SDF|ICG).*_SL$} $master]} {
        fail "[$inst getName] is SLVT ($master)"
    }
    if {![regexp {^SDFH} $master]} continue
    lappend scan_flops $inst
    if {$scan_enable ni [sources [[$inst findITerm SE] getNet]]} {
        fail "[$inst getName] has its scan enable off scan_en"
    }
    if {[[$inst findITerm QN] getNet] ni [sources [[$inst findITerm SI] getNet]]} {
        incr stitched
    }
}
puts "scan flops: [llength $scan_flops], stitched: $stitched"
if {$stitched > 0} {
    # Each chain from its scan input, through repair's buffers, the blocks it
    # passes and its lockup latches, to its output gate. Every scan flop is on
    # exactly one chain, and the flops of a chain share one clock port.
    proc chain_step {net} {
        set queue [list $net]
        set found {}
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [$inst getMaster]
                if {[regexp {^SDFH} [$master getName]] && $pin eq "SI"} {
                    lappend found [list flop $inst [[$inst findITerm QN] getNet]]
                } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
                    lappend found [list block $inst [[$inst findITerm "scan_out\[$bit\]"] getNet]]
                } elseif {[regexp {^DLL} [$master getName]] && $pin eq "D"} {
                    lappend found [list latch $inst [[$inst findITerm Q] getNet]]
                } elseif {[is_repeater $inst]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        return $found
    }
    set seen [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in} [$bterm getName]]} continue
        set net [$bterm getNet]
        set clocks {}
        set length 0
        while {[llength [set steps [chain_step $net]]]} {
            if {[llength $steps] > 1} {
                fail "chain from [$bterm getName] forks after [$net getName]"
                break
            }
            lassign [lindex $steps 0] kind inst net
            if {$kind ne "flop"} continue
            if {[dict exists $seen [$inst getName]]} {
                fail "chain from [$bterm getName] meets [$inst getName] twice"
                break
            }
            dict set seen [$inst getName] 1
            lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
            incr length
        }
        if {[llength [lsort -unique $clocks]] > 1} {
            fail "chain from [$bterm getName] mixes clocks [lsort -unique $clocks]"
        }
        puts "chain from [$bterm getName]: $length flops"
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        fail "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops on no chain"
    }
}

# SPARES
# Each kind within the reach of every point where a cell can stand
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_.*_([A-Z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
        set box [$inst getBBox]
        dict lappend spares $kind [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
set kinds {NAND2 NOR2 INV AND2 OR2 AOI22 MUX2 SDFH}
# Their share of the area of the other cells, taps aside
set spare_cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_cell_area [expr {$spare_cell_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    }
}
set share [expr {$spare_cell_area / ($cell_area - $tap_area - $spare_cell_area)}]
puts [format "spares: %.1f%% of the other cells' area" [expr {100 * $share}]]
if {$share < $spare_share} {
    fail [format "spares are %.2f%% of the cell area" [expr {100 * $share}]]
}

# Every eighth row, every 2 um
set worst 0.0
set index 0
foreach row [$block getRows] {
    if {[incr index] % 8} continue
    set box [$row getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set x [microns [$box xMin]]} {$x <= [microns [$box xMax]]} {set x [expr {$x + 2.0}]} {
        foreach kind $kinds {
            if {![dict exists $spares $kind]} {
                fail "no spare $kind"
                set kinds [lsearch -all -inline -not $kinds $kind]
                continue
            }
            set nearest 1e9
            foreach point [dict get $spares $kind] {
                lassign $point px py
                set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
            }
            set worst [expr {max($worst, $nearest)}]
        }
    }
}
puts [format "spares: farthest row point %.1f um from a kind" $worst]
if {$worst > $spare_reach} {
    fail [format "a row point lies %.1f um from its nearest spare of some kind" $worst]
}

# VERDICT
if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] faults"
    exit 1
}
puts "CHECK PASS"
