set level_design $::env(FLOW_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level_design.cfg.tcl
source eco/def.tcl
set_thread_count $::env(FLOW_THREADS)
set work $::env(ECO_WORK)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach file $macro_lefs {
    read_lef $file
}

# SPLICE
# The changed nets take their wiring from the routing session, with the vias
# that it made; nothing else is taken from it.
set changes [read_changes $work/changes.txt]
set design [read_def_text $work/cut.def]
set routed [read_def_text $work/routed.def]
load_layers $routed
set entries [net_entries $design]
set routed_entries [net_entries $routed]
set faults 0
dict for {net change} $changes {
    set lines [dict get $routed_entries $net]
    lassign [split_entry $lines] head elements
    foreach element $elements {
        if {[lindex $element 1] eq "M1" && [lindex $element 0] ne "via"} {
            puts "ECO FAIL: $net has wiring on M1: [format_element $element]"
            incr faults
        }
    }
    if {$head ne [lindex [split_entry [dict get $entries $net]] 0]} {
        puts "ECO FAIL: $net has other pins after routing"
        incr faults
    }
    dict set entries $net $lines
}
set design [replace_section $design NETS [list {} $entries]]
set design [replace_section $design VIAS [section $routed VIAS]]
write_def_text $work/spliced.def $design
unset routed routed_entries

# HELD WIRING
# Against the level's a0 layout: every section but the vias and the nets is
# the same line for line, every a0 via is kept, and every net that did not
# change has the same pins and wiring. Renamed nets are changed nets.
set base [read_def_text $::env(ECO_BASE)/5_3_final.def]
set renamed [dict create]
if {[file exists $work/renames.txt]} {
    set channel [open $work/renames.txt r]
    while {[gets $channel line] >= 0} {
        dict set renamed {*}$line
    }
    close $channel
}
if {[lmap {name body} $base { set name }] ne [lmap {name body} $design { set name }]} {
    puts "ECO FAIL: the sections differ from a0"
    incr faults
}
foreach {name body} $base {now_name now_body} $design {
    if {$name eq "NETS"} continue
    if {$name eq "VIAS"} {
        foreach line [lrange $body 1 end-1] {
            if {$line ni $now_body} {
                puts "ECO FAIL: a0 via lost: $line"
                incr faults
            }
        }
        continue
    }
    if {$body ne $now_body} {
        puts "ECO FAIL: section [expr {$name eq {} ? {header or end} : $name}] differs from a0"
        incr faults
    }
}
set base_entries [net_entries $base]
set held 0
set rerouted 0
dict for {net lines} $base_entries {
    if {[dict exists $renamed $net]} {
        set now [dict get $renamed $net]
    } else {
        set now $net
    }
    if {![dict exists $entries $now]} {
        puts "ECO FAIL: net $net is gone"
        incr faults
        continue
    }
    if {[dict exists $changes $now]} {
        if {[dict get $entries $now] ne $lines} {
            incr rerouted
        }
        continue
    }
    if {[dict get $entries $now] ne $lines} {
        puts "ECO FAIL: net $net changed, but is not one of the changed nets"
        incr faults
    } else {
        incr held
    }
}
set added [expr {[dict size $entries] - [dict size $base_entries]}]
puts "eco: $held nets held as in a0, $rerouted changed nets rewired, $added nets added"
unset base base_entries entries
if {$faults} {
    error "$faults faults in the spliced layout"
}

# DATABASE
read_def $work/spliced.def
write_db $work/spliced.odb
