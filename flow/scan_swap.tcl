source flow/load.tcl

# SCAN FLOPS
# Each DFFHQN takes the SDFH of the same drive, name and connections; both
# have QN alone. Shift is enabled by scan_en. Until the chains are stitched
# by location, a scan input takes its own flop's output, so that shift holds
# the flop.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}
foreach inst $plain_flops {
    regexp {^DFFHQN(x[0-9]+)_} [[$inst getMaster] getName] -> drive
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_hold]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $output
}
puts "scan swap: [llength $plain_flops] flops"

save_stage
