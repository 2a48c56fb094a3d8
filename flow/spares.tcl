source flow/load.tcl

# RESPIN HOOK
# Registers that the b0 change reads but a0 leaves without loads would sit
# beside their sources. Each goes next to its anchor after global placement:
# the anchor of the same bus index, or else the centre of all anchors. The
# spare clusters placed beside the anchors then reach them all. Detailed
# placement makes the places legal.
proc index_of {name} {
    if {[regexp {\[([0-9]+)\\?\]} $name match index]} {
        return $index
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set hook_moves 0
foreach {movers anchors} $hook_beside {
    set anchor_cells [dict create]
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {![string match $anchors [$inst getName]]} continue
        dict set anchor_cells [index_of [$inst getName]] $inst
        lassign [centre_of $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [dict size $anchor_cells]
    if {$count == 0} {
        error "no cells match the hook's anchors $anchors"
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match $movers [$inst getName]]} continue
        set index [index_of [$inst getName]]
        if {$index ne "" && [dict exists $anchor_cells $index]} {
            lassign [centre_of [dict get $anchor_cells $index]] x y
        } else {
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
        }
        set row [[[lindex [$block getRows] 0] getSite] getHeight]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y + $row / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    if {$moved == 0} {
        error "no cells match the hook's registers $movers"
    }
    puts "hook: $moved of $movers beside $anchors"
    incr hook_moves $moved
}

# SPARE KINDS
# The library has no two-input multiplexer: an AO22 with an inverter of the
# same cluster forms one. The scan flop is clocked, chained and has D tied.
set spare_kinds {
    NAND2 NAND2x1_ASAP7_75t_L
    NOR2  NOR2x1_ASAP7_75t_L
    INV   INVx2_ASAP7_75t_L
    AND2  AND2x2_ASAP7_75t_L
    OR2   OR2x2_ASAP7_75t_L
    AOI22 AOI22x1_ASAP7_75t_L
    MUX2  AO22x1_ASAP7_75t_L
    SDFH  SDFHx1_ASAP7_75t_L
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# SIZE
# The spares take spare_share of the area of the placed cells, taps aside.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set set_area 0.0
foreach {kind name} $spare_kinds {
    set set_area [expr {$set_area + [master_area [[ord::get_db] findMaster $name]]}]
}

# CLUSTER GRID
# With clusters at the middle of each grid cell, the farthest core point is
# half a pitch away in x and in y. The pitch leaves 3 um of the reach for the
# spread of a cluster's own cells.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set pitch_limit [expr {$spare_reach - 3.0}]
set columns [expr {int(ceil(($core_ux - $core_lx) / $pitch_limit))}]
set rows [expr {int(ceil(($core_uy - $core_ly) / $pitch_limit))}]
set pitch_x [expr {($core_ux - $core_lx) / $columns}]
set pitch_y [expr {($core_uy - $core_ly) / $rows}]

# Clusters stand on rows, 2 um clear of the rows' ends and of the macros'
# halos. Rows are kept by index over their x spans.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([$box yMin] / double($dbu) - $core_ly) / $row_height))}]
    dict lappend row_spans $index [list [expr {[$box xMin] / double($dbu) + 2.0}] [expr {[$box xMax] / double($dbu) - 2.0}]]
}
set closed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {$macro_halo + 2.0}]
    lappend closed [list \
        [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
        [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
}

proc is_open {x y} {
    foreach box $::closed {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            return 0
        }
    }
    set index [expr {int(floor(($y - $::core_ly) / $::row_height))}]
    if {![dict exists $::row_spans $index]} {
        return 0
    }
    foreach span [dict get $::row_spans $index] {
        lassign $span lx ux
        if {$x > $lx && $x < $ux} {
            return 1
        }
    }
    return 0
}

# A centre that falls on a macro moves to the nearest open point of its
# grid cell, searched on rings of growing size; a cell with no open point
# (wholly over a macro) gets no cluster.
proc open_point {x y reach_x reach_y} {
    if {[is_open $x $y]} {
        return [list $x $y]
    }
    for {set radius 0.5} {$radius <= hypot($reach_x, $reach_y)} {set radius [expr {$radius + 0.5}]} {
        for {set step 0} {$step < 64} {incr step} {
            set angle [expr {$step * 3.14159265 / 32}]
            set dx [expr {$radius * cos($angle)}]
            set dy [expr {$radius * sin($angle)}]
            if {abs($dx) > $reach_x || abs($dy) > $reach_y} continue
            if {[is_open [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return {}
}

set clusters {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_lx + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_ly + ($row + 0.5) * $pitch_y}]
        set point [open_point $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
        if {[llength $point]} {
            lappend clusters [format "c%02d%02d" $row $column] $point
        }
    }
}
set cluster_count [expr {[llength $clusters] / 2}]
set sets_per_cluster [expr {int(ceil($spare_share * $cell_area / $set_area / $cluster_count))}]
foreach {label point} $clusters {
    dict set cluster_sets $label $sets_per_cluster
}
puts "spares: $cluster_count clusters of $sets_per_cluster sets, grid $columns x $rows at [format %.1f $pitch_x] x [format %.1f $pitch_y] um"

# Further clusters beside named logic, off the centre of its cells
foreach {label pattern offset sets} $spare_extra_clusters {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
    }
    if {$count == 0} {
        error "no cells match $pattern for spare cluster $label"
    }
    set point [open_point [expr {$sum_x / $count + $offset}] [expr {$sum_y / $count}] $spare_reach $spare_reach]
    if {![llength $point]} {
        error "no room for spare cluster $label"
    }
    lappend clusters $label $point
    dict set cluster_sets $label $sets
}

# CELLS
# Each cluster is a small block of cells around its centre; detailed
# placement makes it legal. Inputs are tied low by the cluster's tie cell,
# whose wires run on M2 and above so that an ECO can cut them there.
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_gates {}
set spare_nets {}
foreach {label point} $clusters {
    lassign $point center_x center_y
    set tie [odb::dbInst_create $block $tie_master spare_${label}_tie]
    set tie_net [odb::dbNet_create $block spare_${label}_low]
    [$tie findITerm L] connect $tie_net
    lappend spare_gates [$tie getName]
    lappend spare_nets [$tie_net getName]
    set cells [list $tie]
    for {set copy 0} {$copy < [dict get $cluster_sets $label]} {incr copy} {
        foreach {kind name} $spare_kinds {
            set master [[ord::get_db] findMaster $name]
            set cell [odb::dbInst_create $block $master spare_${label}_${kind}_$copy]
            lappend cells $cell
            if {$kind eq "SDFH"} {
                set output [odb::dbNet_create $block spare_${label}_${kind}_${copy}_q]
                [$cell findITerm QN] connect $output
                [$cell findITerm SI] connect $output
                [$cell findITerm D] connect $tie_net
                [$cell findITerm SE] connect $scan_enable
                [$cell findITerm CLK] connect $clock_net
                continue
            }
            lappend spare_gates [$cell getName]
            foreach iterm [$cell getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
        }
    }

    # Rows of about 4 um, centred on the cluster's point
    set x [expr {$center_x - 2.0}]
    set y [expr {$center_y - 0.54}]
    foreach cell $cells {
        set width [expr {[[$cell getMaster] getWidth] / double($dbu)}]
        if {$x + $width > $center_x + 2.0} {
            set x [expr {$center_x - 2.0}]
            set y [expr {$y + 0.27}]
        }
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
}
connect_supplies

# Repair may neither resize nor remove the spares or split their tie nets.
# The flops stay free for the clock tree.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]

save_stage
