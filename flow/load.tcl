set level_design $::env(FLOW_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source flow/$level_design.cfg.tcl
set_thread_count $::env(FLOW_THREADS)

# CORNERS
# SS for setup and FF for hold; SRAM views are typical only and serve both.
# A run that writes a timing view loads its one corner alone.
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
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

# DESIGN
if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach file $macro_lefs {
        read_lef $file
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $level_design
}
# The flow times the paths from the scan inputs too, so that they get their
# hold repair for shift, and frees the level's test controls that need a
# buffer tree repaired for slew. Behind the tree, clocks are propagated and
# the port budgets count from the mean arrival at the registers.
proc read_constraints {} {
    global level_design free_test_ports free_test_pins scan_chains b0_budgets
    read_sdc constraints/$level_design.func.sdc
    unset_case_analysis [get_ports [concat {scan_in[*]} $free_test_ports]]
    if {[llength $free_test_pins]} {
        unset_case_analysis [get_pins $free_test_pins]
        # Their slew and hold are repaired; setup from them is shift's
        # alone. Timed at 1 GHz, the lockup latches behind them borrowed,
        # the worst slack read 0.0, and the last repair on the extracted
        # wires left two input paths 3 ps short at sign-off.
        set_false_path -setup -through [get_pins $free_test_pins]
    }
    # The functional constraints give the scan inputs no window. Their early
    # edge, as in shift, lets repair mend hold from each port to its first
    # flop; a top's scan input missed hold by 7.4 ps at a slice's scan pin.
    dict for {clock indices} $scan_chains {
        foreach index $indices {
            set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$index\]"]
        }
    }
    # Paths that only revision b0 drives start at a pin that a0 ties and
    # whose view has no arc: the flow holds them to the level's budget from
    # that pin, so that the metal-only change finds them short enough. Where
    # the view has the arc (b0), the path is timed from its register.
    foreach {from to budget} $b0_budgets {
        set tied {}
        foreach pin [get_pins $from] {
            if {![llength [get_timing_edges -to $pin]]} {
                lappend tied $pin
            }
        }
        if {[llength $tied]} {
            set_max_delay $budget -ignore_clock_latency -from $tied -to [get_cells $to]
        }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
read_constraints
source $platform/setRC.tcl

# Routing layers need the tracks, which the floorplan makes
proc set_layers {} {
    global min_routing_layer max_routing_layer clock_min_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $clock_min_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}
if {[info exists ::env(FLOW_INPUT_DB)]} {
    set_layers
}

# CELL CHOICE
# As in synthesis: no fractional drives, no latches or clock gates, and
# flops only in LVT.
set_dont_use [get_lib_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFL* DHL* DLL* ICG*
    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
}]
# Behind the tree, hold repair may use the delay cells, which give more
# delay for their area than chains of buffers
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc save_stage {} {
    write_db $::env(FLOW_OUTPUT)
}

proc report_stage {file} {
    with_output_to_variable area { report_design_area }
    with_output_to_variable worst { report_worst_slack -max -digits 1 }
    with_output_to_variable total { report_tns -digits 1 }
    with_output_to_variable ends {
        report_checks -path_delay max -scenes ss -group_path_count 50 -sort_by_slack -format end -digits 1
    }
    with_output_to_variable paths {
        report_checks -path_delay max -scenes ss -group_path_count 3 -sort_by_slack \
            -fields {slew capacitance fanout} -digits 1
    }
    set channel [open $file w]
    puts $channel "$area\n$worst\n$total\n$ends\n$paths"
    close $channel
}

proc instances_of_master {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# A bus's bits from 0 upwards, or the port itself
proc port_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    if {![llength $bits]} {
        error "port $name not found"
    }
    return $bits
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}


# The net itself and those behind it through buffers and inverter pairs
proc sources {net} {
    set found [list $net]
    set inverted 0
    while {[set driver [driver_of $net]] ne "" && [is_repeater [$driver getInst]]} {
        set inst [$driver getInst]
        set net [[$inst findITerm A] getNet]
        set inverted [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
        if {!$inverted} {
            lappend found $net
        }
    }
    return $found
}

