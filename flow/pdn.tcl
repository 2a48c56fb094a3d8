source flow/load.tcl

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# MACRO GRID
# The core straps cross every macro, unless the level gives the macros straps
# of their own on that layer; the vias join them to its supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {[info exists pdn_macro_straps]} {
    foreach strap $pdn_macro_straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset $offset
    }
}
foreach connect $pdn_macro_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid macros -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid macros -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
