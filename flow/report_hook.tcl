if {[info exists ::env(FLOW_CLOCK_TREE)]} {
    set clock_tree_built 1
}
source flow/load.tcl

# RESPIN HOOK
# Revision b0 puts a NAND2 and an AND2 per slice between the registered read
# requests and the arbiter, so the paths from those flops need 150 ps of
# setup slack at SS. The hook flops must also still be in the netlist.
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
set hook_flops [get_cells {u_arb.u_hook.read_request_q* u_arb.u_hook.hdr_request_q* u_arb.u_hook.spill_any_q*}]
set count [llength $hook_flops]
if {$count != 17} {
    puts "HOOK FAIL: $count of the 17 hook flops are in the netlist"
    exit 1
}
set request_flops [get_cells u_arb.u_hook.read_request_q*]
set path [lindex [find_timing_paths -from $request_flops -path_delay max -group_path_count 1] 0]
set slack [get_property $path slack]
set report [open $::env(FLOW_REPORT) w]
puts $report "hook flops present: 17 of 17"
report_checks -from $request_flops -path_delay max -format full -digits 1 > $::env(FLOW_REPORT).path
puts $report "request-to-grant worst setup slack: [format %.1f $slack] ps (needs 150)"
set failed [expr {$slack < 150.0}]

# The registers that b0 adds to that path have no load in a0, so they are
# not timed here: they must lie beside the read requests, within the reach
# that the 150 ps cover, and so must the arbiter's spare clusters.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc apart {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set requests [dict create]
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {[regexp {^u_arb\.u_hook\.read_request_q\\?\[([0-9]+)\\?\]} [$inst getName] match index]} {
        dict set requests $index [centre $inst]
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
}
set middle [list [expr {$sum_x / [dict size $requests]}] [expr {$sum_y / [dict size $requests]}]]
set hook_reach 15.0
set cluster_reach 30.0
set worst_flag 0.0
set worst_cluster 0.0
set clusters 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_arb\.u_hook\.hdr_request_q\\?\[([0-9]+)\\?\]} $name match index]} {
        set gap [apart [centre $inst] [dict get $requests $index]]
    } elseif {[string match u_arb.u_hook.spill_any_q* $name]} {
        set gap [apart [centre $inst] $middle]
    } elseif {[regexp {^spare_arbiter_(west|east)_(NAND2|AND2)_} $name]} {
        set gap [apart [centre $inst] $middle]
        set worst_cluster [expr {max($worst_cluster, $gap)}]
        incr clusters
        continue
    } else {
        continue
    }
    set worst_flag [expr {max($worst_flag, $gap)}]
}
puts $report "header flags and spill_any_q from their read requests: [format %.1f $worst_flag] um at most (needs $hook_reach)"
puts $report "arbiter spare NAND2 and AND2 ($clusters) from the read requests' centre: [format %.1f $worst_cluster] um at most (needs $cluster_reach)"
if {$worst_flag > $hook_reach || $worst_cluster > $cluster_reach || $clusters < 16} {
    set failed 1
}
close $report
if {$failed} {
    puts "HOOK FAIL"
    exit 1
}
puts "HOOK PASS"
