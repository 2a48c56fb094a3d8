# OUTLINE
make_die $die_width $die_height

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# SRAMS
# Each column starts on the M4 track step above the core edge, so that the
# SRAMs' M4 pins lie on tracks. SRAMs in a column stand a halo apart: where
# they touched, the router left an M4 wire too close to the lower one's
# obstruction.
set bottom_width [dict create]
foreach {edge orientation masters} $sram_columns {
    set y [expr {ceil($core_ly / 0.048) * 0.048}]
    foreach master $masters {
        set found [instances_of_master $master]
        if {[llength $found] != 1} {
            error "one instance of $master expected, [llength $found] found"
        }
        set sram [lindex $found 0]
        set width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
        if {![dict exists $bottom_width $edge]} {
            dict set bottom_width $edge $width
        }
        if {$edge eq "east"} {
            set x [expr {$core_ux - $width}]
        } else {
            set x $core_lx
        }
        place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
        $sram setPlacementStatus FIRM
        set y [expr {$y + $height + $macro_halo}]
    }
}

# PINS
# The clock enters at the middle of the south edge. The other ports share
# the stretch of that edge between the two bottom SRAMs, whose M1 to M4 would
# block pins below them.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set west_end [expr {$core_lx + [dict get $bottom_width west] + $macro_halo}]
set east_start [expr {$core_ux - [dict get $bottom_width east] - $macro_halo}]
place_pins -hor_layers M4 -ver_layers $pin_layers \
    -exclude top:* -exclude left:* -exclude right:* \
    -exclude bottom:0-$west_end -exclude bottom:$east_start-$die_width \
    -min_distance 2 -min_distance_in_tracks
