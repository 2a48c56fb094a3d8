set clock_tree_built 1
source flow/load.tcl
source eco/common.tcl

# REGISTERS
# The flag is set by the registered spill status, and cleared by the
# registered start pulse and by the reset that the regs unit takes (the
# slice's registered copy of rst_n).
set spilling [find_register {u_regs.sts_spilling$*}]
set start [find_register {u_regs.start$*}]
set reset [find_register {rst_q_n$*}]
set anchor [center_of $spilling]

# FLAG REGISTER
# The spare SDFH nearest the spill status register that is clocked from clk
# and chained: its clock, scan enable and chain stay as they are.
set flag ""
foreach item [free_spares SDFH $anchor] {
    set inst [lindex $item 1]
    set chained [expr {[[$inst findITerm SI] getNet] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"}]
    if {$chained && [clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
        set flag $inst
        break
    }
}
if {$flag eq ""} {
    error "no free spare SDFH that is clocked and chained"
}
set point [center_of $flag]

# GATES
# Each from the nearest cluster that still has one of its kind free
set taken {}
proc take_spare {kind} {
    foreach cluster [clusters_by_distance $::point] {
        foreach inst [cluster_spares $cluster $kind] {
            if {$inst in $::taken} continue
            lappend ::taken $inst
            puts "eco: [describe $inst]"
            return [use_spare $inst]
        }
    }
    error "no free spare $kind"
}
puts "eco: [describe $flag]"
use_spare $flag
set set_gate [take_spare NAND2]
set run_gate [take_spare AND2]
set next_gate [take_spare AND2]
set port_gate [take_spare INV]

# LOGIC
# SDFH has only QN, so the register holds the flag itself and QN its
# complement, as synthesis keeps every register:
#   set  = NAND2(QN, ~sts_spilling)  = flag | sts_spilling
#   run  = AND2(set, ~start)
#   next = AND2(run, rst_n)          into D
#   sts_spill_seen = INV(QN)
set flag_net [[$flag findITerm QN] getNet]
rename_net $flag_net u_regs.spill_seen_q_n
set not_spilling [nearest_copy $spilling 1 [center_of $set_gate]]
set not_start [nearest_copy $start 1 [center_of $run_gate]]
set reset_net [nearest_copy $reset 0 [center_of $next_gate]]
puts "eco: ~sts_spilling from [$not_spilling getName], ~start from [$not_start getName], rst_n from [$reset_net getName]"

set set_net [new_net u_regs.spill_seen_set]
attach [$set_gate findITerm A] $flag_net
attach [$set_gate findITerm B] $not_spilling
attach [$set_gate findITerm Y] $set_net

set run_net [new_net u_regs.spill_seen_run]
attach [$run_gate findITerm A] $set_net
attach [$run_gate findITerm B] $not_start
attach [$run_gate findITerm Y] $run_net

set next_net [new_net u_regs.spill_seen_next]
attach [$next_gate findITerm A] $run_net
attach [$next_gate findITerm B] $reset_net
attach [$next_gate findITerm Y] $next_net
attach [$flag findITerm D] $next_net

# PORT
# The tie cell that drives sts_spill_seen in a0 is cut off; the inverter
# takes the port's net. The tie keeps a net of its own, without wiring, so
# that it stays a cell of the netlist.
set port_net [[$block findBTerm sts_spill_seen] getNet]
set tie [[driver_of $port_net] getInst]
if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "sts_spill_seen is driven by [describe $tie], not by a tie cell"
}
puts "eco: cut [describe $tie] from [$port_net getName]"
attach [$tie findITerm L] [new_net sts_spill_seen_tie]
attach [$port_gate findITerm A] $flag_net
attach [$port_gate findITerm Y] $port_net

# RESULTS
# The patched design, still with the a0 wiring, and the changed nets
file mkdir $::env(ECO_WORK)
write_def $::env(ECO_WORK)/patched.def
write_changes $::env(ECO_WORK)/changes.txt
puts "eco: [dict size $eco_changes] nets changed: [dict keys $eco_changes]"
