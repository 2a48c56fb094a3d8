# Imandra-MTE top (mte_top): the specification's limits for the top level, which holds
# the eight slices as hardened blocks. Sources: the specification's targets (core and APB
# clocks, uncertainty, modes, south- and west-edge port budgets, top layers, static IR
# drop), its planned size of 17,000 cells at the top, and its throughput target.
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the top's own planned 17,000 cells (slices count at their level)

[limits]
ir_drop_pct = 1.9              # the top's share of the 3% static-drop budget; the slice has 1.0%

# Functional mode: core clock 1.0 GHz, APB clock 100 MHz (asynchronous to the core clock).
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# South edge: AXI4 manager, 400 ps input and output delay.
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# South edge: barrier feed, 450 ps.
[[timing.port]]
name = ["bar_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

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

# Throughput: the engine marks one object every four cycles (16 contexts per slice,
# 200-cycle memory latency), from the bench's workload run line 'FIGURE cycles_per_object'.
[[goal]]
figure = "bench_cycles_per_object"
max = 4.0

# Outline, frozen with the RTL: 952.992 um by 250.56 um, eight slices in one row with
# their channels, over the south logic strip.
[[goal]]
figure = "die_area_um2"
max = 238782.0
