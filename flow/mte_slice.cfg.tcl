set design mte_slice

# OUTLINE
# The core holds cells, taps, spares and SRAMs at 53% in the routed layout.
# The first routed slice held 7,696 um2 of cells and taps (with the clock
# tree, port buffers and hold repair) and 2,819 um2 of SRAMs: 10,515 um2, or
# a core of 19,840 um2. A die of 106.704 um by 192.24 um (aspect 1.80) gives a
# core of 104.544 um by 190.08 um (19,871 um2). The die is a whole number of
# 0.432 um steps wide (sites, M3 and M5 tracks) and of 2.16 um steps tall
# (rows and M4 tracks), so that the top can place every copy on its grid.
set utilization_target 53.0
set die_width 106.704
set die_height 192.24
set core_margin 1.08

# LAYERS
set min_routing_layer M2
set max_routing_layer M5
set clock_min_layer M4

# SRAMS
# Columns from the south edge upwards. The east column faces west (R0 has
# its pins on the west side), the west column is mirrored to face east.
set sram_columns {
    east R0 {fakeram_256x128 fakeram_256x64}
    west MY {fakeram7_256x32 fakeram7_128x64}
}
set macro_halo 2.16
set sram_masters [concat [lindex $sram_columns 2] [lindex $sram_columns 5]]
set macro_lefs [lmap master $sram_masters { string cat $platform/lef/$master.lef }]
set sram_libs [lmap master $sram_masters { string cat $platform/lib/NLDM/$master.lib }]
set macro_libs [dict create ss $sram_libs tt $sram_libs ff $sram_libs]

# PINS
# Every port is on the south edge, on vertical layers.
set pin_layers {M3 M5}
set pin_edge bottom

# POWER GRID
# Rails on M1 and M2 along the rows; M5 straps over the whole core, SRAMs
# included, which reach the SRAMs' M4 supply pins and are the slice's supply
# pins. A pitch of 3.456 um puts at least two straps of each net over the
# narrowest SRAM (8.36 um).
set pdn_pin_layers {M5}
set pdn_straps {
    {M5 0.12 0.072 3.456 1.728}
}
set pdn_connects {
    {M1 M2} {M2 M5}
}
set pdn_macro_connects {
    {M4 M5}
}

# TAPS
set tap_distance 25
set row_min_width 14

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# The SRAMs' clock pins are joined to the register tree after it is built.
# The bound on skew keeps the port registers near the mean arrival that the
# port budgets count from. The slew aim leaves room under the 60 ps limit at
# TT for the extracted wires: aimed at 50 ps, eight slice flops read 65 ps.
set clock_detach_masters fakeram*
# Strong buffers alone keep the insertion delay, which the top's registers
# must match, near 260 ps at SS.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_slew 40
set clock_max_skew 30
set clock_ndr root_only

# REPAIR MARGINS
# Freed, the slice's scan and test enables would be timed against the
# functional input budget at 1 GHz; held, their trees met sign-off's slew
# limits, so the flow frees none of them.
set free_test_ports {}
set free_test_pins {}

# B0 PATHS
# None: the slice's b0 change adds its register beside the tied port.
set b0_budgets {}
# Slew is kept 10% under each limit: the top's scan enable tree came out 2%
# over the limit at SS in sign-off's extraction with no margin.
set slew_margin 10
set setup_margin 20
set hold_margin 10
set routed_setup_margin 5
set routed_hold_margin 5

# GDS
set gds_blocks {}

# SPARES
# Share of the cell area, and the largest Manhattan distance from any core
# point to the nearest spare of each kind.
set spare_share 0.03
set spare_reach 25.0
set spare_extra_clusters {}

# RESPIN HOOK
# The slice's b0 change reads registers that a0 already loads.
set hook_beside {}
set spare_clock clk

# SCAN
# Chains by clock port; each runs in bands of scan_band um over its stripe.
set scan_chains {clk {0 1}}
set scan_band 10.0
