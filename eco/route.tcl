set level_design $::env(FLOW_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level_design.cfg.tcl
source eco/def.tcl
set_thread_count $::env(FLOW_THREADS)
set work $::env(ECO_WORK)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach file $macro_lefs {
    read_lef $file
}

# CUT BACK
# Nets that lost pins keep their wiring up to the pins that stay
set changes [read_changes $work/changes.txt]
set design [read_def_text $work/patched.def]
load_layers $design
set entries [net_entries $design]
dict for {net change} $changes {
    lassign $change cut kept
    if {![llength $cut]} continue
    lassign [split_entry [dict get $entries $net]] head elements
    lassign [cut_back $elements $cut $kept] elements removed
    puts "eco: $net cut back by $removed of [expr {$removed + [llength $elements]}] wiring items"
    dict set entries $net [join_entry $head $elements]
}
set design [replace_section $design NETS [list {} $entries]]
write_def_text $work/cut.def $design
unset design entries

# HELD WIRING
# In this session every other net becomes special, its wiring turned into
# special wires, which the router neither moves nor routes again; the
# changed nets alone are routed. Their wiring is then spliced into the
# design.
read_def $work/cut.def
set block [ord::get_db_block]
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changes [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $iterator $wire
        while {[odb::dbWireShapeItr_next $iterator $shape]} {
            set x1 [odb::dbShape_xMin $shape]
            set y1 [odb::dbShape_yMin $shape]
            if {[odb::dbShape_isVia $shape]} {
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {$x1 - [$origin xMin]}] [expr {$y1 - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] $x1 $y1 \
                    [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held, [dict size $changes] routed"

# ROUTE
# Above M1 only, on the level's routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
# A call that leaves violations is followed by up to two more. Before each,
# the changed nets that the markers name lose all their wiring, the part
# kept from a0 included, and are routed whole: at the top, three end-of-line
# spacing markers between a new net and the kept part of a cut tie net were
# left after the first call, and a call that went on from the same wires
# left them again.
global_route -allow_congestion
set calls 0
while {1} {
    detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    incr calls
    set channel [open $work/route_drc.rpt r]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^violation type} $text]
    puts "eco: routing call $calls: $violations violations left"
    if {$violations == 0 || $calls == 3} break
    set marked {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {[dict exists $changes $name] && [lsearch -exact $marked $name] < 0} {
            lappend marked $name
        }
    }
    foreach name $marked {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: routed whole again: $marked"
}
write_def $work/routed.def
puts "eco: routing violations left: $violations"
if {$violations} {
    error "the changed nets do not route clean: $violations violations in $work/route_drc.rpt"
}
