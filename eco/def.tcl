# SECTIONS
# A DEF as {head sections}: each section {name lines}, where the NETS section
# is a dict of net entries (each a list of lines) in file order.
proc read_def_text {file} {
    set channel [open $file r]
    fconfigure $channel -buffersize 1048576
    set sections {}
    set name ""
    set lines {}
    set entry ""
    set entries {}
    while {[gets $channel line] >= 0} {
        if {$name eq ""} {
            if {[regexp {^([A-Z]+) [0-9]+ ;} $line -> start]} {
                if {[llength $lines]} {
                    lappend sections {} $lines
                }
                set name $start
                set lines [list $line]
                set entries [dict create]
            } else {
                lappend lines $line
            }
            continue
        }
        if {$line eq "END $name"} {
            if {$name eq "NETS"} {
                lappend sections NETS [list [lindex $lines 0] $entries]
            } else {
                lappend lines $line
                lappend sections $name $lines
            }
            set name ""
            set lines {}
            continue
        }
        if {$name ne "NETS"} {
            lappend lines $line
            continue
        }
        if {[regexp {^    - (\S+)} $line -> entry]} {
            dict set entries $entry [list $line]
        } else {
            dict lappend entries $entry $line
        }
    }
    close $channel
    if {[llength $lines]} {
        lappend sections {} $lines
    }
    return $sections
}

proc write_def_text {file sections} {
    set channel [open $file w]
    fconfigure $channel -buffersize 1048576
    foreach {name body} $sections {
        if {$name eq "NETS"} {
            lassign $body title entries
            puts $channel "NETS [dict size $entries] ;"
            dict for {net lines} $entries {
                puts $channel [join $lines \n]
            }
            puts $channel "END NETS"
        } else {
            puts $channel [join $body \n]
        }
    }
    close $channel
}

proc section {sections name} {
    foreach {section body} $sections {
        if {$section eq $name} {
            return $body
        }
    }
    error "no $name section"
}

proc replace_section {sections name body} {
    set result {}
    foreach {section old} $sections {
        lappend result $section [expr {$section eq $name ? $body : $old}]
    }
    return $result
}

proc net_entries {sections} {
    lindex [section $sections NETS] 1
}

# ROUTING ELEMENTS
# Each NEW (or the first ROUTED) item of a net's wiring as one element:
#   {segment LAYER X1 Y1 EXT1 X2 Y2 EXT2}, {via LAYER X Y NAME ORIENT},
#   {patch LAYER X Y DX1 DY1 DX2 DY2}
# A segment that ends in a via gives two elements. Anything else stops.
proc parse_wiring {text} {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
    set layer [lindex $tokens 0]
    set tokens [lrange $tokens 1 end]
    set points {}
    set elements {}
    set x ""
    set y ""
    while {[llength $tokens]} {
        set tokens [lassign $tokens token]
        if {$token eq "("} {
            set end [lsearch -exact $tokens ")"]
            set values [lrange $tokens 0 [expr {$end - 1}]]
            set tokens [lrange $tokens [expr {$end + 1}] end]
            lassign $values new_x new_y ext
            if {$new_x ne "*"} {
                set x $new_x
            }
            if {$new_y ne "*"} {
                set y $new_y
            }
            lappend points [list $x $y $ext]
        } elseif {$token eq "RECT"} {
            lassign $tokens open dx1 dy1 dx2 dy2 close
            set tokens [lrange $tokens 6 end]
            lappend elements [list patch $layer $x $y $dx1 $dy1 $dx2 $dy2]
        } elseif {[regexp {^(MASK|TAPER|TAPERRULE|STYLE|VIRTUAL|SHAPE)$} $token]} {
            error "wiring item not handled: $text"
        } else {
            set orient ""
            if {[lindex $tokens 0] in {N S E W FN FS FE FW}} {
                set tokens [lassign $tokens orient]
            }
            lappend elements [list via $layer $x $y $token $orient]
        }
    }
    if {[llength $points] == 2} {
        lassign [lindex $points 0] x1 y1 ext1
        lassign [lindex $points 1] x2 y2 ext2
        set elements [linsert $elements 0 [list segment $layer $x1 $y1 $ext1 $x2 $y2 $ext2]]
    } elseif {[llength $points] > 2} {
        error "wiring path of more than two points: $text"
    }
    return $elements
}

proc format_element {element} {
    switch [lindex $element 0] {
        segment {
            lassign $element kind layer x1 y1 ext1 x2 y2 ext2
            set first [string trim "$x1 $y1 $ext1"]
            set second [string trim "$x2 $y2 $ext2"]
            return "$layer ( $first ) ( $second )"
        }
        via {
            lassign $element kind layer x y name orient
            return [string trim "$layer ( $x $y ) $name $orient"]
        }
        patch {
            lassign $element kind layer x y dx1 dy1 dx2 dy2
            return "$layer ( $x $y ) RECT ( $dx1 $dy1 $dx2 $dy2 )"
        }
    }
}

# A net entry as {head elements tail}: the lines before its wiring, its
# wiring, and what follows the wiring on the entry's last line
proc split_entry {lines} {
    set head {}
    set elements {}
    set routed 0
    foreach line $lines {
        set text [string trim $line]
        set last [expr {[string index $text end] eq ";"}]
        if {$last} {
            set text [string trimright [string range $text 0 end-1]]
        }
        if {[regexp {^\+ ROUTED (.*)$} $text -> item]} {
            set routed 1
            lappend elements {*}[parse_wiring $item]
        } elseif {$routed && [regexp {^NEW (.*)$} $text -> item]} {
            lappend elements {*}[parse_wiring $item]
        } elseif {$routed && $text ne ""} {
            error "net entry with items after its wiring: $line"
        } elseif {$text ne ""} {
            lappend head [string trimright [expr {$last ? [string range $line 0 end-1] : $line}]]
        }
    }
    list $head $elements
}

proc join_entry {head elements} {
    set lines $head
    set prefix "      + ROUTED"
    foreach element $elements {
        lappend lines "$prefix [format_element $element]"
        set prefix "      NEW"
    }
    lset lines end "[lindex $lines end] ;"
    return $lines
}

# CUTTING BACK
# The wiring loses every element that overlaps a pin that left the net; then
# every element with a loose end, one after the other, until each end meets
# another element or a pin that stays. An element on a pin that stays, and a
# segment that others join between its ends, is never taken off.
proc inside {box layer x y {margin 0}} {
    lassign $box box_layer x1 y1 x2 y2
    expr {$box_layer eq $layer && $x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin}
}

proc overlaps {box layer x1 y1 x2 y2} {
    lassign $box box_layer bx1 by1 bx2 by2
    expr {$box_layer eq $layer && $x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1}
}

# Nodes of an element: {layer x y} at each end
proc element_nodes {element} {
    switch [lindex $element 0] {
        segment {
            lassign $element kind layer x1 y1 ext1 x2 y2 ext2
            return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
        }
        via {
            lassign $element kind layer x y name
            lassign [dict get $::via_layers $name] bottom top
            return [list [list $bottom $x $y] [list $top $x $y]]
        }
        patch {
            return {}
        }
    }
}

# The metal an element puts on a layer, as {layer x1 y1 x2 y2} rectangles;
# vias by their centre
proc element_rects {element} {
    switch [lindex $element 0] {
        segment {
            lassign $element kind layer x1 y1 ext1 x2 y2 ext2
            set half [expr {[dict get $::layer_widths $layer] / 2}]
            return [list [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
        }
        via {
            return [lmap node [element_nodes $element] { list {*}$node {*}[lrange $node 1 2] }]
        }
        patch {
            lassign $element kind layer x y dx1 dy1 dx2 dy2
            return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
        }
    }
}

proc on_segment_interior {segment node} {
    lassign $segment kind layer x1 y1 ext1 x2 y2 ext2
    lassign $node node_layer x y
    if {$node_layer ne $layer} {
        return 0
    }
    if {$x1 == $x2 && $x == $x1} {
        return [expr {$y > min($y1, $y2) && $y < max($y1, $y2)}]
    }
    if {$y1 == $y2 && $y == $y1} {
        return [expr {$x > min($x1, $x2) && $x < max($x1, $x2)}]
    }
    return 0
}

proc cut_back {elements cut kept} {
    # Elements on a pin that left
    set remaining {}
    set removed 0
    foreach element $elements {
        set hit 0
        foreach rect [element_rects $element] {
            foreach box $cut {
                if {[overlaps $box {*}$rect]} {
                    set hit 1
                }
            }
        }
        if {$hit} {
            incr removed
        } else {
            lappend remaining $element
        }
    }

    # Loose ends
    set changed 1
    while {$changed} {
        set changed 0
        set count [dict create]
        foreach element $remaining {
            foreach node [element_nodes $element] {
                dict incr count $node
            }
        }
        set segments [lsearch -all -inline -index 0 $remaining segment]
        set next {}
        foreach element $remaining {
            set loose 0
            set held 0
            foreach rect [element_rects $element] {
                foreach box $kept {
                    if {[overlaps $box {*}$rect]} {
                        set held 1
                    }
                }
            }
            if {[lindex $element 0] eq "segment"} {
                dict for {node number} $count {
                    if {[on_segment_interior $element $node]} {
                        set held 1
                    }
                }
            }
            foreach node [element_nodes $element] {
                set joined [expr {[dict get $count $node] > 1}]
                foreach segment $segments {
                    if {[on_segment_interior $segment $node]} {
                        set joined 1
                    }
                }
                if {!$joined} {
                    set loose 1
                }
            }
            if {$loose && !$held} {
                incr removed
                set changed 1
            } else {
                lappend next $element
            }
        }
        set remaining $next
    }

    # Patches stay only where a wire or via still ends
    set ends [dict create]
    foreach element $remaining {
        foreach node [element_nodes $element] {
            dict set ends $node 1
        }
    }
    set result {}
    foreach element $remaining {
        if {[lindex $element 0] eq "patch"} {
            lassign $element kind layer x y
            if {![dict exists $ends [list $layer $x $y]]} {
                incr removed
                continue
            }
        }
        lappend result $element
    }
    list $result $removed
}

# LAYERS AND VIAS
# Widths of the routing layers from the technology, and the two metal layers
# of every via, from the technology and from the DEF's own VIAS section
proc load_layers {sections} {
    set tech [[ord::get_db] getTech]
    set ::layer_widths [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set ::layer_widths [$layer getName] [$layer getWidth]
        }
    }
    set ::via_layers [dict create]
    foreach via [$tech getVias] {
        dict set ::via_layers [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    set name ""
    foreach line [section $sections VIAS] {
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set metals {}
        }
        foreach layer [regexp -all -inline {\mM[0-9]+\M} $line] {
            if {$name ne "" && $layer ni $metals} {
                lappend metals $layer
            }
        }
        if {$name ne "" && [string match "*;" [string trim $line]]} {
            set metals [lsort -dictionary $metals]
            dict set ::via_layers $name [list [lindex $metals 0] [lindex $metals end]]
            set name ""
        }
    }
}

# The changed nets from the edit step: {net cut kept} a line
proc read_changes {file} {
    set changes [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        lassign $line net cut kept
        dict set changes $net [list $cut $kept]
    }
    close $channel
    return $changes
}
