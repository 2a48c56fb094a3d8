include = "signoff/mte_top.limits.toml"
design = "designs/mte_top_b0.json"
# The top holds eight slices' layouts: its extraction, timing and decks run
# several times as long as the slice's
patience = 3

[files]
synth = "build/b0/top/synth.v"
def = "build/b0/top/5_3_final.def"
gds = "build/b0/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_top.shift.sdc"]

# The hardened slice of revision b0, from its layout after the metal-only
# change
[[macro]]
name = "mte_slice"
lef = "build/b0/slice/final/mte_slice.lef"
gds = "build/b0/slice/final/mte_slice.gds"
lib = { slow = "build/b0/slice/final/mte_slice_ss.lib", typical = "build/b0/slice/final/mte_slice_tt.lib", fast = "build/b0/slice/final/mte_slice_ff.lib" }
report = "build/signoff/mte_slice_b0/report.json"

# The slice's SRAMs, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Lockup latches where a chain leaves a slice for the top's flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds a slice's last scan bit through the top's capture edge in shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops take their scan twins after the floorplan and are stitched by location after placement; test_mode opens the clock gates and bypasses the reset synchronizers only in test"

# AXI fields that the engine's traffic fixes: 32-byte aligned reads of at
# most 16 beats, single-beat 16-byte writes from the slices alone
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_awid[8]", "m_axi_wlast"]
reason = "reads are 32-byte aligned bursts of at most 16 beats, writes are single 16-byte beats, and only slices write, so the source bit of the write ID that marks the root fetch is 0 (interface specification, AXI manager)"

# Inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]", "paddr[0]", "paddr[1]", "pprot[0]", "pprot[1]", "pprot[2]"]
reason = "SLVERR and DECERR both set bit 1 of a response, which alone marks an error; APB addresses are word addresses and the protection bits are ignored (interface specification, APB and AXI ports)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request", "u_regs.apb_ack", "u_regs.irq_level", "u_apb.u_core_flag.assert_stage"]
reason = "the APB request into clk, its acknowledge and the interrupt level into pclk, and the APB side's core-reset flag into clk, each through a two-flop synchronizer (mte_sync)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.release_stage", "u_rst_apb_clear.release_stage"]
modes = ["func"]
reason = "presetn clears the release flops of the APB side's two reset synchronizers at once: through one (mte_rst_async) it clears the APB completer's state, request and reply at once, through the other (mte_rst_sync) its synchronizers two pclk edges later; both release through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.release_stage", "u_apb.u_core_flag.release_stage"]
modes = ["func"]
reason = "rst_n clears the release flops of the core's synchronizer and of the APB side's core-reset flag at once; the core's registers see the reset two clk edges later and the flag falls two pclk edges later, and the core takes an APB request only after it has seen the flag fall and rise again since its own reset; both release through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_write", "u_apb.apb_wdata", "u_apb.apb_strb", "u_apb.apb_addr"]
reason = "held in pclk flops from before apb_request rises until the acknowledge returns; the core takes them once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_rdata", "u_regs.apb_error"]
reason = "loaded in clk flops when an access executes, with apb_ack, and without reset, so that they hold the reply until the next access executes; the APB side takes them once the acknowledge has passed its synchronizer, and the next access executes only after that acknowledge has fallen, or after a core reset that the APB side has seen through its core-reset flag"

# a0 lists the slices' tied sts_spill_seen as static; in b0 a register on
# clk inside each slice drives it

# METAL-ONLY CHANGE
# b0 is a0's routed top with the header-read mask made of the spare cells
# beside the arbiter: cells, places, pins, outline and the clock tree stay
# as they are, and so do M1 and the contacts below it
[frozen]
start = "build/top/5_3_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
# The nets that the change rewires reach the spare cells' M1 pins through V1
# vias, which the check counts on M1; their M1 shapes are a0's.
except = ["u_arb.u_hook.hdr_hold_0", "spare_arbiter_east_low", "_10593_", "_10999_",
          "u_arb.u_hook.read_request_n_0", "_00169_", "u_arb.u_hook.hdr_hold_1",
          "spare_arbiter_west_low", "_10594_", "u_arb.u_hook.read_request_n_1",
          "u_arb.u_hook.hdr_hold_2", "_10595_", "u_arb.u_hook.read_request_n_2", "_00171_",
          "u_arb.u_hook.hdr_hold_3", "_10596_", "u_arb.u_hook.read_request_n_3", "_00172_",
          "u_arb.u_hook.hdr_hold_4", "_10597_", "u_arb.u_hook.read_request_n_4", "_00173_",
          "u_arb.u_hook.hdr_hold_5", "_10598_", "u_arb.u_hook.read_request_n_5", "_00174_",
          "u_arb.u_hook.hdr_hold_6", "_10599_", "u_arb.u_hook.read_request_n_6", "_00175_",
          "u_arb.u_hook.hdr_hold_7", "u_arb.u_hook.read_request_n_7"]
reason = "revision b0 is a metal-only respin of a0: an XOR of the two GDS may differ only in V1 and above; the listed nets are those that the change rewires, whose V1 vias to the cells' M1 pins are new or cut, while M1 itself stays as in a0 (GDS XOR)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
