# Imandra-MTE slice (mte_slice), speed grade 1100: the specification's limits for the
# hardened slice of the 1.1 GHz part, a drop-in for the 1.0 GHz part of release 1.0.
# Sources: the 1.0 GHz slice limits, with the core clock at 1.1 GHz (the DDR5-8800
# controller clock at 1:4) and each SRAM's power scaled with the clock.
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the planned 28,000 cells per slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static-drop budget; the top has 1.9%

# Functional mode: the core clock at 1.1 GHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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
# Each SRAM counts as 2.2 mW, the 256x128 one as 4.4 mW (2 mW and 4 mW at 1.0 GHz).
macro_mw = { fakeram_256x128 = 4.4, fakeram_256x64 = 2.2, fakeram7_128x64 = 2.2, fakeram7_256x32 = 2.2 }

# Outline: the 1.0 GHz slice's, 106.704 um by 192.24 um, so that either grade drops in.
[[goal]]
figure = "die_area_um2"
max = 20513.0
