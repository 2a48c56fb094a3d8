# OUTLINE
set slices {}
foreach name [lsort -dictionary [lmap slice [instances_of_master $block_master] { $slice getName }]] {
    lappend slices [$block findInst $name]
}
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]
set slice_count [llength $slices]
set die_width [expr {2 * $side_margin + $slice_count * $slice_width + ($slice_count - 1) * $block_channel}]
set die_height [expr {$strip_height + $slice_height + $top_margin}]
make_die $die_width $die_height

# SLICES
# One row, west to east in instance order, each upright so that its pins
# face the strip.
set x $side_margin
foreach slice $slices {
    place_macro -macro_name [$slice getName] -location [list $x $strip_height] -orientation R0 -exact
    $slice setPlacementStatus FIRM
    set x [expr {$x + $slice_width + $block_channel}]
}

# SOUTH PINS
# Evenly spread over the edge between the side margins, in the frozen order
set south_bits {}
foreach name $south_pins {
    lappend south_bits {*}[port_bits $name]
}
set pitch [expr {($die_width - 2 * $side_margin) / [llength $south_bits]}]
set x [expr {$side_margin + $pitch / 2}]
foreach bit $south_bits {
    place_pin -pin_name $bit -layer $south_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# WEST PINS
set west_bits {}
foreach name $west_pins {
    lappend west_bits {*}[port_bits $name]
}
set pitch [expr {($strip_height - 4.0) / [llength $west_bits]}]
set y [expr {2.0 + $pitch / 2}]
foreach bit $west_bits {
    place_pin -pin_name $bit -layer $west_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
