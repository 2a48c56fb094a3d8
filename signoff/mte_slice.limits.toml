# Imandra-MTE slice (mte_slice): the specification's limits for the hardened slice.
# Sources: the specification's targets (core clock, uncertainty, modes, slice outline layers,
# static IR drop and SRAM power) and its planned size of 28,000 cells per slice.
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the planned 28,000 cells per slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static-drop budget; the top has 1.9%

# Functional mode: the core clock at 1.0 GHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]   # hold 8 ps, setup 30 ps

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"               # the slice uses M1 to M5
top_supply_layer = "M5"

[power]
# Each SRAM counts as 2 mW, the 256x128 one as 4 mW.
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeram7_128x64 = 2.0, fakeram7_256x32 = 2.0 }

# Outline, frozen with the RTL: 106.704 um by 192.24 um, which holds the slice's cells,
# taps and SRAMs at the specification's 53% of its core.
[[goal]]
figure = "die_area_um2"
max = 20513.0
