proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
}

# INPUTS
# A routed level's database and its extracted parasitics, with the slice's
# views for the top
foreach name {FLOW_DESIGN FLOW_INPUT_DB FLOW_SPEF FLOW_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level_design $::env(FLOW_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source flow/$level_design.cfg.tcl
set_thread_count $::env(FLOW_THREADS)

# CORNERS
# SS and FF for the constraints and their timing, or the one corner of a
# timing view
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
set inputs [list $::env(FLOW_INPUT_DB) $::env(FLOW_SPEF)]
foreach corner $corners {
    lappend inputs {*}[dict get $macro_libs $corner]
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach file [list \
            asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $nldm/$file
        }
    }
    foreach file [dict get $macro_libs $corner] {
        read_liberty -corner $corner $file
    }
}

# LAYOUT
read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_spef $::env(FLOW_SPEF)

# The constraints count the port budgets from the mean clock arrival at the
# registers, which exists once the tree is built
set clock_tree_built 1

# Worst and total negative slack at each corner, and the worst endpoints of
# each path group
proc report_timing_summary {file mode} {
    set channel [open $file w]
    puts $channel "# $::level_design, mode $mode, parasitics from [file tail $::env(FLOW_SPEF)], ps"
    foreach corner $::corners {
        foreach {check side} {setup -max hold -min} {
            set worst [worst_slack $side -scene $corner]
            set total [total_negative_slack $side -scene $corner]
            puts $channel [format "slack %s %s %s worst %.3f total %.3f" $mode $corner $check $worst $total]
        }
    }
    foreach corner $::corners {
        with_output_to_variable ends {
            report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end -digits 3
        }
        puts $channel "\n# $corner\n[string trim $ends]"
    }
    close $channel
}

# PINS
# Each port's shapes, edge by edge in the order along it (west and east from
# the south, south and north from the west), with the middle of each shape
# in um. Supply straps that reach no edge are listed last.
if {[info exists ::env(FLOW_PINS)]} {
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                    set along $y
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                    set along $x
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                    set along $y
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north
                    set along $x
                } else {
                    set edge area
                    set along $x
                }
                set rank [lsearch {west south east north area} $edge]
                lappend rows [list $rank $along [$bterm getName] [string tolower [$bterm getIoType]] \
                    [[$box getTechLayer] getName] $edge $x $y]
            }
        }
    }
    set channel [open $::env(FLOW_PINS) w]
    puts $channel "pin,direction,layer,edge,order,x_um,y_um"
    set order 0
    set last_edge ""
    set rows [lsort -real -index 1 [lsort -index 2 $rows]]
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row rank along name direction layer edge x y
        if {$edge ne $last_edge} {
            set order 0
            set last_edge $edge
        }
        puts $channel [format "%s,%s,%s,%s,%d,%.3f,%.3f" $name $direction $layer $edge $order $x $y]
        incr order
    }
    close $channel
}

# TIMING VIEW AND ABSTRACT
# As for the slice: one corner a run, from the functional constraints with
# the scan ports freed so that the view keeps their arcs, and without the
# clock port's drive, which the model would add to every arc.
if {[info exists ::env(FLOW_LIBERTY)]} {
    if {[llength $corners] != 1} {
        fail "a timing view takes one corner, not $corners"
    }
    if {![info exists ::env(FLOW_LEF)]} {
        fail "FLOW_LEF is not set"
    }
    set corner [lindex $corners 0]
    read_sdc constraints/$level_design.func.sdc
    unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
    foreach clock [all_clocks] {
        set_drive 0 [get_property $clock sources]
    }
    write_timing_model -corner $corner -library_name ${level_design}_$corner -cell_name $level_design $::env(FLOW_LIBERTY)
    if {$corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
    }
}

# CONSTRAINTS
# A mode's constraints as the timer holds them after reading the level's
# SDC on the layout: the port budgets' reference pins resolved and nothing
# sourced, so the file stands alone.
if {[info exists ::env(FLOW_SDC)]} {
    set mode $::env(FLOW_MODE)
    read_sdc constraints/$level_design.$mode.sdc
    report_timing_summary $::env(FLOW_REPORT) $mode
    write_sdc -digits 4 $::env(FLOW_SDC)
}

# READ BACK
# A written SDC alone in a fresh session, for the same slack as the level's
if {[info exists ::env(FLOW_SDC_READ)]} {
    read_sdc $::env(FLOW_SDC_READ)
    report_timing_summary $::env(FLOW_REPORT) $::env(FLOW_MODE)
}
