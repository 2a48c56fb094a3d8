set clock_tree_built 1
source flow/load.tcl
set work $::env(ECO_WORK)

# WIRING
# Opens and rule violations of the whole layout; the router's check routes
# nothing.
set opens [check_wiring]
puts "eco: wiring faults: $opens"
detailed_route -check_only -output_drc $work/final_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 0
set channel [open $work/final_drc.rpt r]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: routing markers: $markers"
if {$opens || $markers} {
    error "the layout has $opens wiring faults and $markers routing markers"
}

# EXTRACTION
# As the a0 layout's last stage, with the platform's rules; the timer reads
# the parasitics from the written file.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $work/final.spef
read_spef $work/final.spef

# TIMING OF THE NEW LOGIC
# Setup at SS and hold at FF of the worst path through each spare that took
# a function, through each pin whose paths the change makes new, and of the
# level as a whole
proc read_list {file} {
    set channel [open $file r]
    set items [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    return $items
}
set cells [read_list $work/cells.txt]
set report [open $::env(FLOW_REPORT) w]
puts $report [format "%-32s %-22s %12s %12s" "cell or pin" master "setup SS ps" "hold FF ps"]
set worst_setup ""
set worst_hold ""
set faults 0
proc time_through {label master pins} {
    global report worst_setup worst_hold faults
    set setup [lindex [find_timing_paths -through $pins -path_delay max -scenes ss -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -through $pins -path_delay min -scenes ff -group_path_count 1] 0]
    set setup_slack [expr {$setup eq "" ? "none" : [format %.1f [get_property $setup slack]]}]
    set hold_slack [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}]
    puts $report [format "%-32s %-22s %12s %12s" $label $master $setup_slack $hold_slack]
    foreach {kind slack} [list setup $setup_slack hold $hold_slack] {
        set worst worst_$kind
        if {$slack eq "none"} {
            puts "ECO FAIL: no timed $kind path through $label"
            incr faults
        } elseif {[set $worst] eq "" || $slack < [set $worst]} {
            set $worst $slack
        }
    }
}
foreach name $cells {
    time_through $name [[[$block findInst $name] getMaster] getName] \
        [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
foreach name [read_list $work/pins.txt] {
    time_through $name pin [get_pins $name]
}
puts $report "\nwiring faults $opens, routing markers $markers"
puts $report "worst through the new logic and pins: setup $worst_setup ps (SS), hold $worst_hold ps (FF)"
with_output_to_variable level_setup { report_worst_slack -max -digits 1 }
with_output_to_variable level_hold { report_worst_slack -min -digits 1 }
regexp {(-?[0-9.]+)\s*$} [string trim $level_setup] -> level_setup
regexp {(-?[0-9.]+)\s*$} [string trim $level_hold] -> level_hold
puts $report "level: worst setup $level_setup ps, worst hold $level_hold ps"
close $report
file delete $::env(FLOW_REPORT).paths
foreach name $cells {
    report_checks -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
        -path_delay max -scenes ss -format full -digits 1 >> $::env(FLOW_REPORT).paths
}
foreach name [read_list $work/pins.txt] {
    report_checks -through [get_pins $name] -path_delay max -scenes ss -format full -digits 1 >> $::env(FLOW_REPORT).paths
}
puts "eco: new logic setup $worst_setup ps at SS, hold $worst_hold ps at FF"
if {$faults || $worst_setup < 0 || $worst_hold < 0} {
    error "the new logic misses timing"
}

# RESULTS
# As the a0 layout's last stage writes them
save_stage
set stem [file rootname $::env(FLOW_OUTPUT)]
write_def $stem.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $stem.v
file copy -force $work/final.spef $stem.spef
