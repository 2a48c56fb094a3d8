set clock_tree_built 1
source flow/load.tcl
source eco/common.tcl

# HOOK REGISTERS
# Beside the arbiter: each slice's registered read request and header flag,
# and the registered OR of the slices' spill status. SDFH has only QN, so
# each register's net carries its complement.
set requests [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_arb\.u_hook\.read_request_q\[([0-9]+)\]} [plain_name $inst] -> slice]} {
        dict set requests $slice $inst
    }
}
if {![dict size $requests]} {
    error "no read request registers in the arbiter's hook"
}
set spill_any [find_register {u_arb.u_hook.spill_any_q$*}]

# CLUSTERS
# The spare clusters that the floorplan puts beside the arbiter for this
# change, each slice's pair of gates from the nearest one with a pair free
set clusters {}
foreach {label pattern offset sets} $spare_extra_clusters {
    lappend clusters $label
}
if {![llength $clusters]} {
    error "the floorplan puts no spare clusters beside the arbiter"
}
# Where a cluster has no NOR2 left, an AOI22 with the inputs of each pair
# joined serves as one.
set taken {}
proc take_pair {point} {
    set best ""
    foreach cluster $::clusters {
        set nor {}
        foreach kind {NOR2 AOI22} {
            foreach inst [cluster_spares $cluster $kind] {
                if {$inst ni $::taken} {
                    lappend nor $inst
                }
            }
        }
        set or {}
        foreach inst [cluster_spares $cluster OR2] {
            if {$inst ni $::taken} {
                lappend or $inst
            }
        }
        if {![llength $nor] || ![llength $or]} continue
        set reach [distance $point [center_of [lindex $or 0]]]
        if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach [lindex $nor 0] [lindex $or 0]]
        }
    }
    if {$best eq ""} {
        error "no free NOR2 and OR2 left beside the arbiter"
    }
    lappend ::taken {*}[lrange $best 1 2]
    lrange $best 1 2
}

# MASK
# read_request = read_request_q & ~(hdr_request_q & spill_any_q), on the
# complements that the registers give and the arbiter's logic takes:
#   hold           = NOR2(~hdr_request_q, ~spill_any_q), or an AOI22 as NOR2
#   ~read_request  = OR2(~read_request_q, hold)
# The arbiter's loads of ~read_request_q move to the OR2; the scan chain
# stays on the register.
dict for {slice request} [lsort -stride 2 -integer -index 0 $requests] {
    set header [find_register "u_arb.u_hook.hdr_request_q\\\[$slice\\\]\$*"]
    set request_net [[$request findITerm QN] getNet]
    set header_net [[$header findITerm QN] getNet]
    lassign [take_pair [center_of $request]] nor or
    use_spare $nor
    use_spare $or
    set spill_net [nearest_copy $spill_any 1 [center_of $nor]]
    puts "eco: slice $slice: [describe $nor], [describe $or], ~spill_any_q from [$spill_net getName]"

    set hold_net [new_net u_arb.u_hook.hdr_hold_$slice]
    if {[[$nor getMaster] getName] eq "NOR2x1_ASAP7_75t_L"} {
        attach [$nor findITerm A] $header_net
        attach [$nor findITerm B] $spill_net
    } else {
        foreach pin {A1 A2} {
            attach [$nor findITerm $pin] $header_net
        }
        foreach pin {B1 B2} {
            attach [$nor findITerm $pin] $spill_net
        }
    }
    attach [$nor findITerm Y] $hold_net

    set masked_net [new_net u_arb.u_hook.read_request_n_$slice]
    set loads {}
    foreach iterm [$request_net getITerms] {
        if {[$iterm isInputSignal] && ![is_scan_load $iterm]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        error "[$request getName] drives nothing but its scan chain"
    }
    foreach iterm $loads {
        puts "eco:   [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to the mask"
        attach $iterm $masked_net
    }
    attach [$or findITerm A] $request_net
    attach [$or findITerm B] $hold_net
    attach [$or findITerm Y] $masked_net
}

# SLICE STATUS
# In b0 each slice drives sts_spill_seen from a register, where a0 tied it
# low: its path to the status register is timed with the b0 slice views.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mte_slice"} {
        time_pin "[$inst getName]/sts_spill_seen"
    }
}

# ROOM FOR THE ROUTER
# a0's signal wiring on M2 and M3 within 0.3 um of the spares in use
set released [release_wiring_near 0.3 {M2 M3}]
puts "eco: [llength $released] a0 nets over the spares routed again: $released"

# RESULTS
# The patched design, still with the a0 wiring, and the changed nets
file mkdir $::env(ECO_WORK)
write_def $::env(ECO_WORK)/patched.def
write_changes $::env(ECO_WORK)/changes.txt
puts "eco: [dict size $eco_changes] nets changed: [dict keys $eco_changes]"
