# Imandra-MTE top (mte_top), speed grade 1100: the specification's limits for the top of
# the 1.1 GHz part, a drop-in for the 1.0 GHz part of release 1.0. Sources: the 1.0 GHz
# top limits, with the core clock at 1.1 GHz (the DDR5-8800 controller clock at 1:4) and
# the mesh stop's south-edge budgets kept at the same share of the period (40% and 45%).
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the top's own planned 17,000 cells (slices count at their level)

[limits]
ir_drop_pct = 1.9              # the top's share of the 3% static-drop budget; the slice has 1.0%

# Functional mode: core clock 1.1 GHz, APB clock 100 MHz (asynchronous to the core clock).
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]   # hold 8 ps, setup 30 ps

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz, every clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# South edge: AXI4 manager, 364 ps input and output delay (40% of the period).
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# South edge: barrier feed, 409 ps (45% of the period).
[[timing.port]]
name = ["bar_*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# West edge: APB and its interrupt, 5 ns against the 100 MHz APB clock.
[[timing.port]]
name = ["p*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift at 100 MHz: every port, half the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port, every mode: driving cell and load.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"               # the top uses M1 to M7
top_supply_layer = "M7"

# Throughput: one object every four cycles of the 1.1 GHz clock, from the bench's
# workload run line 'FIGURE cycles_per_object'.
[[goal]]
figure = "bench_cycles_per_object"
max = 4.0

# Outline: the 1.0 GHz top's, 952.992 um by 250.56 um, so that either grade drops in.
[[goal]]
figure = "die_area_um2"
max = 238782.0
