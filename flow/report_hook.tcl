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
close $report
if {$slack < 150.0} {
    puts "HOOK FAIL"
    exit 1
}
puts "HOOK PASS"
