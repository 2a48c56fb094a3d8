lassign $argv level top out_dir sdc threads macro_libs macro_lefs rtl_files
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count $threads

# LIBRARIES
# SS corner; LVT first, so that its units (ps, fF) hold. SLVT serves late paths.
foreach vt {LVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef {*}$macro_lefs]

# CELL CHOICE
# Cells of fractional drive crowd the pins of the routing grid. Plain flops
# are DFFHQN only, since each has an SDFH twin for the scan swap; latches and
# clock gates come only from the RTL's own instances. Flops stay LVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFL* DHL* DLL* ICGx[2-9]*
    DFF*_ASAP7_75t_SL
}
# Each constant output keeps a tie cell of its own: the slice's
# sts_spill_seen is one, which the b0 change cuts to drive it from spares.
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# DESIGN
read_rtl -top $top {*}$rtl_files

# Registers pair by name and polarity with the RTL for the equivalence and
# register checks of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# RESPIN HOOKS
# Registers beside the arbiter that the b0 header-read mask will use: each
# slice's registered read valid (read_request_q[7:0]) and mrd_hdr
# (hdr_request_q[7:0]), and spill_any_q. hdr_request_q has no load in a0,
# so all are held explicitly.
set respin_hooks(slice) {}
set respin_hooks(top) {
    u_arb.u_hook.read_request_q*
    u_arb.u_hook.hdr_request_q*
    u_arb.u_hook.spill_any_q*
}
foreach pattern $respin_hooks($level) {
    set registers [get_cells $pattern]
    if {[llength $registers] == 0} {
        error "respin hook register $pattern not found"
    }
    set_dont_touch $registers
}

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
