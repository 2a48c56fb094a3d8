proc fail {text} {
    puts "FLAT FAIL: $text"
    exit 1
}

# SETTINGS
foreach name {FLOW_HOME FLAT_CORNER FLAT_MODE FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {ss ff}} {
    fail "corner $corner is neither ss nor ff"
}
if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
}
# SS is timed for setup, FF for hold
set side [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $side]

# INPUTS
# A development run may leave out the parasitics or read incomplete ones,
# such as estimates from a placement, and then cannot pass.
set development [expr {[info exists ::env(FLAT_SPEF_OPTIONAL)] && $::env(FLAT_SPEF_OPTIONAL) eq "1"}]
set spef_read 1
if {$development} {
    foreach name {FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            set spef_read 0
        }
    }
}
set inputs {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST}
if {$spef_read} {
    lappend inputs FLAT_TOP_SPEF FLAT_SLICE_SPEF
}
foreach name $inputs {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    set file $::env($name)
    if {![file isfile $file]} {
        fail "$name: $file is missing"
    }
    if {[file size $file] == 0} {
        fail "$name: $file is empty"
    }
}

# LIBRARIES
# The corner's LVT and SLVT cells; the SRAMs have a typical view only
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [string toupper $corner]
define_corners $corner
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
foreach file [lsort [glob $nldm/fakeram*.lib]] {
    read_liberty -corner $corner $file
}

# NETLISTS
# The slice's netlist gives the module that the top instantiates; no
# Liberty model of the slice is loaded.
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST} {
    if {[catch {read_verilog $::env($name)} message]} {
        fail "$name: $::env($name) is no complete netlist ($message)"
    }
}
if {[catch {link_design -no_black_boxes mte_top} linked] || $linked != 1} {
    fail "linking mte_top leaves unresolved cells"
}
set slices {}
for {set index 0} {$index < 8} {incr index} {
    set slice [get_cells -quiet u_slice$index]
    if {![llength $slice] || ![get_property $slice is_hierarchical]} {
        fail "u_slice$index is not an instance of the slice's netlist"
    }
    lappend slices u_slice$index
}
set leaf_count 0
set slice_leaf_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaf_count
    if {[string match u_slice*/* [get_full_name $cell]]} {
        incr slice_leaf_count
    }
}
if {$slice_leaf_count == 0} {
    fail "the slices hold no cells"
}

# CONSTRAINTS
# The netlists have their clock trees, so the port budgets count from the
# mean arrival at the registers.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/mte_top.$mode.sdc} message]} {
    fail "constraints/mte_top.$mode.sdc: $message"
}
set_propagated_clock [all_clocks]
# The slice's own constraints derate its SRAMs, which have a typical view
# only; the top's constraints do not reach inside the slices.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# PARASITICS
# The top's file, then the slice's file once for each copy. A file that
# names nets or pins that the netlist lacks (STA-1647, STA-1650) or another
# design (STA-9785) does not belong to it.
proc read_parasitics {name args} {
    with_output_to_variable text {
        set failed [catch {read_spef {*}$args $::env($name)} message]
    }
    if {$failed} {
        puts [join [lrange [regexp -all -inline -line {^\[(?:ERROR|WARNING).*$} $text] 0 9] \n]
        fail "$name $args: $::env($name) could not be read ($message)"
    }
    set mismatches [regexp -all -inline -line {^\[WARNING STA-(?:1647|1650|9785)\].*$} $text]
    if {[llength $mismatches]} {
        puts [join [lrange $mismatches 0 9] \n]
        fail "$name $args does not match the netlist ([llength $mismatches] warnings)"
    }
    puts -nonewline $text
}
set unloaded 0
set missing {}
if {$spef_read} {
    read_parasitics FLAT_TOP_SPEF
    foreach slice $slices {
        read_parasitics FLAT_SLICE_SPEF -path $slice
    }

    # A driver with no load has no wire, and extraction writes no net for it.
    # report_net counts the loads across the slice boundary.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation gave no counts"
    }
    set listed 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        incr listed
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        if {![llength $driver]} {
            fail "report_parasitic_annotation names $name, which is no pin or port"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net]} {
            incr unloaded
            continue
        }
        with_output_to_variable text { report_net $net }
        if {![regexp {Number of loads: (\d+)} $text -> loads]} {
            fail "report_net gave no load count for [get_full_name $net]"
        }
        if {$loads == 0 && ![llength [get_ports -quiet -filter "direction == output" -of_objects $net]]} {
            incr unloaded
            continue
        }
        lappend missing $name
    }
    if {$listed != $unannotated + $partial} {
        fail "report_parasitic_annotation lists $listed of the [expr {$unannotated + $partial}] drivers without full parasitics"
    }
    if {[llength $missing]} {
        puts "drivers of loaded nets without full parasitics: [llength $missing]"
        foreach name [lrange $missing 0 19] {
            puts "  $name"
        }
        if {!$development} {
            fail "[llength $missing] drivers of loaded nets have no parasitics or part of them"
        }
    }
}

# WORST SLACK
with_output_to_variable worst { report_worst_slack -$side -digits 1 }
if {![regexp "worst slack $side (-?\[0-9.\]+)" $worst -> worst_slack]} {
    fail "report_worst_slack gave no figure: [string trim $worst]"
}
with_output_to_variable total { report_tns -$side -digits 1 }
if {![regexp {(-?[0-9.]+)\s*$} $total -> tns]} {
    fail "report_tns gave no figure"
}
with_output_to_variable worst_path {
    report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}

# Between registers and macros alone. Read flat, the port budgets count
# from the mean arrival at every flop, the slices' included, where the
# specification counts them from the top's registers; the top's own
# sign-off judges the ports, and the verdict here takes the rest.
set internal [lindex [find_timing_paths -path_delay $side -from [all_registers] -to [all_registers] \
    -group_path_count 1 -sort_by_slack] 0]
if {$internal eq ""} {
    fail "no $check path between registers"
}
set internal_slack [get_property $internal slack]
set internal_ends [list [get_full_name [get_property $internal startpoint]] \
    [get_full_name [get_property $internal endpoint]]]

# PATHS ACROSS THE SLICE BOUNDARY
# Paths from one slice to another through the top count in both directions.
set boundary [dict create \
    "slice to top" [get_pins -filter "direction == output" u_slice*/*] \
    "top to slice" [get_pins -filter "direction == input" u_slice*/*]]
set crossing {}
dict for {direction pins} $boundary {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no $check path from $direction"
    }
    set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    dict set crossing $direction [lrange $ranked 0 9]
}

# CLOCK ARRIVAL
# Latency at the clock pins of the flops that each clock's rising edge
# triggers, SRAMs left out, midway between early and late arrival as the
# port budgets count it
proc latency {pin reference} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $reference}
}
proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}
set spread {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [get_property $clock sources]
    set reference [get_property $source arrival_max_rise]
    dict set spread $name {top {} slices {}}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {[catch {latency $pin $reference} time]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        set group [expr {[string match u_slice*/* [get_full_name $pin]] ? "slices" : "top"}]
        dict with spread $name {
            lappend $group $time
        }
    }
}
if {![llength [dict get $spread clk top]] || ![llength [dict get $spread clk slices]]} {
    fail "no clk flops in the top or in the slices"
}
# The port budgets' reference register, chosen over all flops of the flat design
if {[catch {at_mean_arrival clk} budget] || ![dict exists $budget -reference_pin]} {
    fail "the port budgets have no reference register"
}
set budget_reference [dict get $budget -reference_pin]

# REPORT
if {[catch {open $::env(FLAT_REPORT) w} report]} {
    fail "FLAT_REPORT: $report"
}
puts $report "flat timing of mte_top, corner $corner, mode $mode ($check)"
foreach name $inputs {
    puts $report [format "%-20s %s" $name $::env($name)]
}
puts $report "leaf cells: $leaf_count, of which in the slices: $slice_leaf_count"
if {!$spef_read} {
    puts $report "parasitics: none read (development run); wires are left out"
} elseif {[llength $missing]} {
    puts $report "parasitics: [llength $missing] drivers of loaded nets without them or with part of them (development run)"
} else {
    puts $report "parasitics: every loaded net annotated; $unloaded drivers without load have none"
}
puts $report ""
puts $report [format "worst %s slack: %.1f ps (ports included)" $check $worst_slack]
puts $report "total negative $check slack: $tns ps (ports included)"
puts $report [format "worst %s slack between registers: %.1f ps, %s to %s" $check $internal_slack {*}$internal_ends]
puts $report ""
dict for {direction ranked} $crossing {
    puts $report "WORST [string toupper $check] PATHS, [string toupper $direction]"
    puts $report [format "%9s  %-60s %s" slack startpoint endpoint]
    foreach entry $ranked {
        lassign $entry slack end
        puts $report [format "%9.1f  %-60s %s" $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    puts $report ""
}
puts $report "CLOCK LATENCY AT THE FLOPS (ps, midway between early and late)"
puts $report [format "%-6s %-7s %7s %8s %8s %8s" clock flops count min mean max]
dict for {name groups} $spread {
    set means {}
    dict for {group values} $groups {
        if {![llength $values]} continue
        lassign [summary $values] count low mean high
        dict set means $group $mean
        puts $report [format "%-6s %-7s %7d %8.1f %8.1f %8.1f" $name $group $count $low $mean $high]
    }
    if {[dict size $means] == 2} {
        puts $report [format "%-6s slices' mean less the top's: %.1f" $name \
            [expr {[dict get $means slices] - [dict get $means top]}]]
    }
}
puts $report [format "clk port budgets count from %s, latency %.1f" \
    [get_full_name $budget_reference] [latency $budget_reference [get_property [get_ports clk] arrival_max_rise]]]
puts $report ""
dict for {direction pins} $boundary {
    with_output_to_variable text {
        report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 1
    }
    puts $report "WORST PATH, [string toupper $direction]"
    puts $report $text
}
puts $report "WORST PATH"
puts $report $worst_path
close $report

# VERDICT
puts [format "flat %s slack at %s, %s: %.1f ps between registers; %.1f ps, total %s ps with the ports" \
    $check $corner $mode $internal_slack $worst_slack $tns]
if {$internal_slack < 0} {
    fail [format "%s slack %.1f between registers" $check $internal_slack]
}
if {$development} {
    puts "FLAT INCOMPLETE: development run, parasitics not demanded"
    exit 0
}
puts "FLAT PASS"
