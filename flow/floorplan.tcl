source flow/load.tcl

proc make_die {width height} {
    global core_margin platform
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $width $height] \
        -core_area [list $core_margin $core_margin \
            [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
    source $platform/openRoad/make_tracks.tcl
    set_layers
}

# OUTLINE, MACROS AND PINS
source flow/$level_design.floorplan.tcl

save_stage
