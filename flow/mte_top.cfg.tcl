set design mte_top

# OUTLINE
# The eight slices stand in one row above a logic strip along the south
# edge, all with their pins facing it. The die follows from the slice's size:
# two side margins, eight slices and seven channels wide, and the strip, one
# slice and a top margin tall (about 910 um by 250 um). All steps are whole
# multiples of 0.432 um in x and 2.16 um in y, the slice's own grid.
# The strip's height is set by the wires along it, not by its cells: at
# 38.88 um the read broadcast, write gather, crossbar and request buses gave
# 4,175 nets across the strip below the middle slices, against 4,044 tracks.
set block_master mte_slice
set block_channel 10.368
set side_margin 13.392
set strip_height 56.16
set top_margin 2.16
set core_margin 1.08

# LAYERS
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M4

# SLICE VIEWS
# From the slice's placement up to the top's placement, and from its routed
# layout for the clock tree and later stages
set macro_halo 2.16
set slice_views $::env(FLOW_BUILD)/slice/early
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
    set slice_views $::env(FLOW_SLICE_VIEWS)
}
set macro_lefs [list $slice_views/mte_slice.lef]
set macro_libs [dict create ss $slice_views/mte_slice_ss.lib tt $slice_views/mte_slice_tt.lib ff $slice_views/mte_slice_ff.lib]

# PINS
# South edge, west to east, each bus from bit 0; frozen from revision a0.
set south_pins {
    bar_valid bar_ready bar_ref
    m_axi_arvalid m_axi_arready m_axi_arid m_axi_araddr m_axi_arlen
    m_axi_rvalid m_axi_rready m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast
    m_axi_wvalid m_axi_wready m_axi_wdata m_axi_wstrb m_axi_wlast
    m_axi_awvalid m_axi_awready m_axi_awid m_axi_awaddr
    m_axi_bvalid m_axi_bready m_axi_bid m_axi_bresp
}
set south_layer M5
# West edge, south to north, within the strip
set west_pins {
    clk rst_n scan_en test_mode scan_in scan_out
    pclk presetn psel penable pwrite paddr pwdata pstrb pprot prdata pready pslverr irq
}
set west_layer M4

# POWER GRID
# Rails on M1 and M2 and M5 straps in the strip and channels; M6 and M7
# straps over the whole die. The M7 straps are the top's supply pins. Over
# each slice the macro grid replaces the M6 straps by pairs 0.544 um wide
# every 4.32 um, which cross the slice's M5 supply pins. At 8.64 um, sign-off's drop
# analysis, which feeds each slice's current into its pins at the slice's
# middle row, gave 2.2% (limit 1.9%), most of it along 1.8 um of those
# 0.12 um pins to the nearest strap. The strip keeps the wider pitch for
# its east-west wires.
set pdn_pin_layers {M7}
set pdn_straps {
    {M5 0.12 0.072 3.456 1.728}
    {M6 0.288 0.096 8.64 2.16}
    {M7 0.544 0.128 17.28 4.32}
}
# V6 cuts at the default pitch break the via spacing rule
set pdn_connects {
    {M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078}
}
set pdn_macro_straps {
    {M6 0.544 0.096 4.32 0}
}
set pdn_macro_connects {
    {M5 M6} {M6 M7 0.078}
}

# TAPS
set tap_distance 25
set row_min_width 14

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# One tree for the top's registers and the slices' clock pins, which the
# builder places early by each slice's insertion delay from its timing view.
# The bound on skew keeps the port registers near the mean arrival that the
# port budgets count from. The slew aim leaves room under the 60 ps limit at
# TT for the extracted wires: aimed at 50 ps, eight slice flops read 65 ps.
set clock_detach_masters {}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_slew 40
set clock_max_skew 30
set clock_ndr root_only

# REPAIR MARGINS
# The top's scan and test enables have no budget in the functional mode,
# where they are held by case analysis, so the timer gives their nets no
# slew. The flow frees them, so that repair sees and mends the slew of
# their buffer trees: held, the scan enable tree reached 326 ps at SS
# against the 320 ps limit.
set free_test_ports {scan_en test_mode}
# Likewise the slices' scan outputs, which the functional constraints hold
# at 0: held, their wires to the lockup latches got no slew repair (332 ps
# at SS) and three scan outputs of the top lost their port buffers.
set free_test_pins {u_slice*/scan_out[*]}
# Slew is kept 10% under each limit: the top's scan enable tree came out 2%
# over the limit at SS in sign-off's extraction with no margin.
set slew_margin 10
set setup_margin 20
set hold_margin 10
# On the extracted wires sign-off read the AXI read-data inputs 11 ps worse
# than the flow (m_axi_rdata[179]: +8.1 ps in the flow, -3.0 ps at sign-off),
# so the last repair aims 15 ps over.
set routed_setup_margin 15
set routed_hold_margin 5

# GDS
set gds_blocks [list $slice_views/mte_slice.gds]

# SPARES
# Beside the grid, two clusters of four sets on either side of the centre of
# the read-request registers of the respin hook, for the b0 change of the
# header-read mask (a NAND2 and an AND2 for each slice). Each entry: name,
# cells, x offset, sets.
set spare_share 0.03
set spare_reach 25.0
set spare_clock clk
set spare_extra_clusters {
    arbiter_west u_arb.u_hook.read_request_q* -5.0 4
    arbiter_east u_arb.u_hook.read_request_q* 5.0 4
}

# RESPIN HOOK
# The b0 mask reads hdr_request_q and spill_any_q, which have no load in a0,
# so placement put each header flag beside its slice, up to 500 um from the
# arbiter. Each header flag goes beside the read request of its slice, and
# spill_any_q to the centre of the read requests. Pairs: registers, anchors.
set hook_beside {
    u_arb.u_hook.hdr_request_q* u_arb.u_hook.read_request_q*
    u_arb.u_hook.spill_any_q* u_arb.u_hook.read_request_q*
}

# B0 PATHS
# In b0 each slice drives sts_spill_seen from a register, where a0 ties it
# and its view has no arc, so that nothing in a0 times the way to the
# status register's first stage. With no budget, repair left up to nine
# buffers on it (770 ps), against about 715 ps that b0 has from the pin
# (its clock-to-output there, top tree included, is about 870 ps at SS). The
# flow holds the way to 450 ps, setup included. Pins, registers, budget in ps.
set b0_budgets {
    u_slice*/sts_spill_seen u_regs.spill_seen_q1* 450
}

# SCAN
# Chains 0 to 15 pass through the slices (2s and 2s+1 through slice s) and
# go on through the top's clk flops of the same stripe; chain 16 holds the
# pclk flops. Each runs in bands of scan_band um over its stripe.
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} pclk {16}}
set scan_band 10.0
