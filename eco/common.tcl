# SPARE CELLS
# A spare is named spare_CLUSTER_KIND_N by the spares stage. It is free while
# every signal input sits on its cluster's tie net and its outputs drive
# nothing but the scan chain.
set spare_pattern {^spare_(.+)_(NAND2|NOR2|INV|AND2|OR2|AOI22|MUX2|SDFH)_([0-9]+)$}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc tie_net_of {cluster} {
    set tie [[ord::get_db_block] findInst spare_${cluster}_tie]
    if {$tie eq "NULL"} {
        error "spare cluster $cluster has no tie cell"
    }
    [$tie findITerm L] getNet
}

proc is_free_spare {inst} {
    if {![regexp $::spare_pattern [$inst getName] -> cluster kind copy]} {
        return 0
    }
    set tie [tie_net_of $cluster]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set name [$mterm getName]
        set net [$iterm getNet]
        if {$kind eq "SDFH"} {
            if {$name eq "D" && $net ne $tie} {
                return 0
            }
        } elseif {[$mterm getIoType] eq "INPUT"} {
            if {$net ne $tie} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Free spares of one kind, each as {distance instance}, nearest first
proc free_spares {kind point} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $::spare_pattern [$inst getName] -> cluster name copy]} continue
        if {$name ne $kind || ![is_free_spare $inst]} continue
        lappend found [list [distance $point [center_of $inst]] $inst]
    }
    lsort -real -index 0 $found
}

# The free spares of a cluster by kind, in the order of their copies
proc cluster_spares {cluster kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $::spare_pattern [$inst getName] -> name spare_kind copy]} continue
        if {$name ne $cluster || $spare_kind ne $kind || ![is_free_spare $inst]} continue
        lappend found [list $copy $inst]
    }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

# Cluster names by distance of their centre from a point
proc clusters_by_distance {point} {
    set sums [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $::spare_pattern [$inst getName] -> cluster]} continue
        lassign [center_of $inst] x y
        dict update sums $cluster entry {
            lassign [expr {[info exists entry] ? $entry : {0 0 0}}] sum_x sum_y count
            set entry [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
        }
    }
    set found {}
    dict for {cluster entry} $sums {
        lassign $entry sum_x sum_y count
        lappend found [list [distance $point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]] $cluster]
    }
    lmap item [lsort -real -index 0 $found] { lindex $item 1 }
}

# SIGNALS
# A register's output and every copy of it through buffers and inverters, each
# as {net inverted} against the register's stored value. SDFH has only QN,
# so the register's own net is inverted.
proc register_copies {flop} {
    set queue [list [list [[$flop findITerm QN] getNet] 1]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lappend found $item
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set flip [string match INV* [[$inst getMaster] getName]]
            lappend queue [list $output [expr {$inverted ^ $flip}]]
        }
    }
    return $found
}

# The copy of a register's value, or of its complement, whose nearest pin
# lies closest to a point
proc nearest_copy {flop inverted point} {
    set best ""
    foreach item [register_copies $flop] {
        lassign $item net polarity
        if {$polarity != $inverted} continue
        foreach iterm [$net getITerms] {
            set reach [distance $point [center_of [$iterm getInst]]]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $net]
            }
        }
    }
    if {$best eq ""} {
        error "no [expr {$inverted ? {inverted } : {}}]copy of [$flop getName]"
    }
    lindex $best 1
}

# Instance names keep the escapes of their brackets; patterns are matched
# against the plain name.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain_name $inst]] && [regexp {^SDFH} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $pattern"
    }
    lindex $found 0
}

# A load that only the scan chain reads: a scan input, or a gate whose
# output, through repeaters that drive nothing else, reaches only scan
# inputs (a hold buffer in front of the next flop's SI), or only the AND2
# that gates a chain's last bit onto its scan_out port, or that port
proc is_scan_load {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
        return 0
    }
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return 1
            }
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] && ![llength [$net getBTerms]]} {
            set scan_inputs 0
            foreach load $loads {
                if {[[$load getMTerm] getName] eq "SI"} {
                    incr scan_inputs
                }
            }
            if {$scan_inputs == [llength $loads]} {
                return 1
            }
        }
        if {[llength $loads] != 1} {
            return 0
        }
        set next [[lindex $loads 0] getInst]
        if {![is_repeater $next]} {
            # The scan-out gate of the chain's last flop, reached through
            # repeaters: a scan load if its own output reaches scan_out
            if {$next ne $inst && [string match {AND2*} [[$next getMaster] getName]]} {
                return [is_scan_load [lindex $loads 0]]
            }
            return 0
        }
        set net [[$next findITerm Y] getNet]
    }
}

# EDITS
# Every net whose pins change is logged: pins that leave a net are logged
# with their shapes, so that the net's wiring can be cut back to the pins
# that stay.
set eco_changes [dict create]

proc log_net {net} {
    global eco_changes
    if {![dict exists $eco_changes [$net getName]]} {
        dict set eco_changes [$net getName] {}
    }
}

proc pin_boxes {iterm} {
    set boxes {}
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# The spares and their tie nets are dont_touch, which bars their pins from
# edits; it is lifted for the edit and set again after it.
proc with_pins_free {iterm net script} {
    set inst [$iterm getInst]
    set held [list $inst [$inst isDoNotTouch]]
    if {$net ne "NULL"} {
        lappend held $net [$net isDoNotTouch]
    }
    foreach {object state} $held {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach {object state} $held {
        $object setDoNotTouch $state
    }
}

proc detach {iterm} {
    global eco_changes
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    log_net $net
    dict lappend eco_changes [$net getName] {*}[pin_boxes $iterm]
    with_pins_free $iterm $net { $iterm disconnect }
}

proc attach {iterm net} {
    detach $iterm
    log_net $net
    with_pins_free $iterm $net { $iterm connect $net }
}

# A spare's output net takes a name of the function it now carries
set eco_renames [dict create]

proc rename_net {net name} {
    dict set ::eco_renames [$net getName] $name
    $net rename $name
    log_net $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    log_net $net
    return $net
}

# Every spare that takes a function, for the gate count and the timing report
set eco_cells {}

proc use_spare {inst} {
    lappend ::eco_cells [$inst getName]
    return $inst
}

# Signal wiring of a0 that crosses the spares in use on M2 or M3 is routed
# again with the changed nets, so that the router can reach their pins: at
# the top's south edge those layers run full over the spare clusters, and
# the pins of a NOR2 between two tied neighbours found a single free M2
# track. A net with wiring on M1, a clock net or a special net is kept as
# it is. Returns the nets released.
proc release_wiring_near {margin layers} {
    set block [ord::get_db_block]
    set reach [expr {int($margin * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach name $::eco_cells {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set shape [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    set released {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $::eco_changes [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isClocked]} {
                set clocked 1
                break
            }
        }
        if {$clocked} continue
        set near 0
        set on_m1 0
        odb::dbWireShapeItr_begin $iterator $wire
        while {[odb::dbWireShapeItr_next $iterator $shape]} {
            if {[odb::dbShape_isVia $shape]} continue
            set layer [[odb::dbShape_getTechLayer $shape] getName]
            if {$layer eq "M1"} {
                set on_m1 1
                break
            }
            if {$near || $layer ni $layers} continue
            set x1 [odb::dbShape_xMin $shape]
            set y1 [odb::dbShape_yMin $shape]
            set x2 [odb::dbShape_xMax $shape]
            set y2 [odb::dbShape_yMax $shape]
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} {
                    set near 1
                    break
                }
            }
        }
        if {$near && !$on_m1} {
            log_net $net
            lappend released [$net getName]
        }
    }
    return $released
}

# Pins whose paths change without passing a spare, timed too
set eco_pins {}

proc time_pin {name} {
    lappend ::eco_pins $name
}

proc describe {inst} {
    format "%s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] {*}[center_of $inst]
}

proc port_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# The changed nets for the routing step: each with the shapes of the pins
# that left it and, where there are such, of the pins that stay, between
# which its wiring is cut back
proc write_changes {file} {
    set block [ord::get_db_block]
    set channel [open $file w]
    dict for {name cut} $::eco_changes {
        set kept {}
        if {[llength $cut]} {
            set net [$block findNet $name]
            foreach iterm [$net getITerms] {
                lappend kept {*}[pin_boxes $iterm]
            }
            foreach bterm [$net getBTerms] {
                lappend kept {*}[port_boxes $bterm]
            }
        }
        puts $channel [list $name $cut $kept]
    }
    close $channel
    set channel [open [file dirname $file]/cells.txt w]
    puts $channel [join $::eco_cells \n]
    close $channel
    set channel [open [file dirname $file]/pins.txt w]
    puts $channel [join $::eco_pins \n]
    close $channel
    set channel [open [file dirname $file]/renames.txt w]
    dict for {old new} $::eco_renames {
        puts $channel [list $old $new]
    }
    close $channel
}
