proc fail {text} {
    puts "CLOCK FAIL: $text"
    exit 1
}

# INPUTS
foreach name {FLOW_DESIGN FLOW_INPUT_DB FLOW_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set inputs [list $::env(FLOW_INPUT_DB)]
if {[info exists ::env(FLOW_SPEF)]} {
    lappend inputs $::env(FLOW_SPEF)
}
foreach file $inputs {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
    if {[file size $file] == 0} {
        fail "$file is empty"
    }
}

# The constraints are read after the tree, with propagated clocks
set clock_tree_built 1
source flow/load.tcl

# PARASITICS
# A routed layout's extracted parasitics, or estimates from the placement
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
    set wires "parasitics from $::env(FLOW_SPEF)"
} else {
    estimate_parasitics -placement
    set wires "parasitics estimated from the placement"
}

# CLOCK TREE
# Each clock port drives the root buffer of its tree and nothing else
foreach clock [all_clocks] {
    set port [get_property $clock sources]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} {
        fail "clock port [get_full_name $port] drives nothing"
    }
    foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            fail "no clock tree: [get_full_name $pin] ([get_property $cell ref_name]) is on the net of port [get_full_name $port]"
        }
    }
}

# REGISTERS
# Flops that each clock's rising edge triggers; macros and SRAMs are left out
set flops {}
foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        lappend pins $pin
    }
    if {[llength $pins]} {
        dict set flops [get_name $clock] $pins
    }
}
if {![dict size $flops]} {
    fail "no flops on any clock"
}

# PORT REGISTERS
# Flops whose D pin an input port reaches, or whose output reaches an output
# port, through buffers and inverters alone
proc forward {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set out [get_pins -of_objects $cell -filter "direction == output"]
            lappend found {*}[forward [get_nets -quiet -of_objects $out]]
        } elseif {[get_property $cell is_sequential] && [get_property $pin name] eq "D"} {
            lappend found [get_full_name $cell]
        }
    }
    return $found
}
proc backward {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set in [get_pins -of_objects $cell -filter "direction == input"]
            return [backward [get_nets -quiet -of_objects $in]]
        }
        if {[get_property $cell is_sequential] && ![get_property $cell is_memory]} {
            return [list [get_full_name $cell]]
        }
    }
    return {}
}
set port_flops {}
foreach port [all_inputs -no_clocks] {
    foreach name [forward [get_nets -quiet -of_objects $port]] {
        dict set port_flops $name input
    }
}
foreach port [all_outputs] {
    foreach name [backward [get_nets -quiet -of_objects $port]] {
        dict set port_flops $name output
    }
}

# LATENCY
# Midway between early and late arrival, from the clock's edge at its port,
# as the port budgets count it
proc latency {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        fail "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}
proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# REPORT
if {[catch {open $::env(FLOW_REPORT) w} report]} {
    fail "FLOW_REPORT: $report"
}
puts $report "clock tree of $level_design: $::env(FLOW_INPUT_DB)"
puts $report $wires
puts $report "port flops: [dict size $port_flops]"
foreach corner $corners {
    puts $report ""
    puts $report "CORNER [string toupper $corner]"
    with_output_to_variable setup { report_clock_skew -setup -scenes $corner -digits 1 }
    with_output_to_variable hold { report_clock_skew -hold -scenes $corner -digits 1 }
    if {![regexp {setup skew} $setup] || ![regexp {hold skew} $hold]} {
        fail "report_clock_skew gave no skew at $corner"
    }
    puts $report [string trimright $setup]
    puts $report [string trimright $hold]
    puts $report ""
    puts $report "latency (ps, midway between early and late); the spread below and above"
    puts $report "the mean of all flops, for the port flops too"
    puts $report [format "%-6s %-6s %7s %8s %8s %8s %8s %8s" clock flops count min mean max below above]
    dict for {clock pins} $flops {
        set port [get_property [get_clocks $clock] sources]
        set edge [latency $port $clock $corner]
        set all {}
        set ports {}
        foreach pin $pins {
            set time [expr {[latency $pin $clock $corner] - $edge}]
            lappend all $time
            if {[dict exists $port_flops [get_full_name [get_cells -of_objects $pin]]]} {
                lappend ports $time
            }
        }
        lassign [summary $all] count low mean high
        puts $report [format "%-6s %-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock all $count $low $mean $high \
            [expr {$mean - $low}] [expr {$high - $mean}]]
        if {[llength $ports]} {
            lassign [summary $ports] count low port_mean high
            puts $report [format "%-6s %-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock port $count $low $port_mean $high \
                [expr {$mean - $low}] [expr {$high - $mean}]]
        }
    }
    # The slices' clock pins, where the top's tree ends
    if {$level_design eq "mte_top"} {
        set blocks [get_cells -quiet -filter "ref_name == mte_slice" *]
        if {![llength $blocks]} {
            fail "no slice in the top"
        }
        set edge [latency [get_ports clk] clk $corner]
        puts $report ""
        puts $report "clk arrival at the slices' clk pins (ps)"
        foreach block $blocks {
            set pin [get_pins [get_full_name $block]/clk]
            puts $report [format "%-10s %8.1f" [get_full_name $block] [expr {[latency $pin clk $corner] - $edge}]]
        }
    }
}
close $report
puts "CLOCK REPORT: $::env(FLOW_REPORT)"
