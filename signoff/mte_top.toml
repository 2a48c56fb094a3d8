include = "signoff/mte_top.limits.toml"
design = "designs/mte_top.json"
# The top holds eight slices' layouts: its extraction, timing and decks run
# several times as long as the slice's
patience = 3

[files]
synth = "build/top/synth.v"
def = "build/top/5_3_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_top.shift.sdc"]

# The hardened slice, from its routed layout; the early sign-off of the
# placed top takes the views of the placed slice (-D views=early)
[vars]
views = "final"

[[macro]]
name = "mte_slice"
lef = "build/slice/$views/mte_slice.lef"
gds = "build/slice/final/mte_slice.gds"
lib = { slow = "build/slice/$views/mte_slice_ss.lib", typical = "build/slice/$views/mte_slice_tt.lib", fast = "build/slice/$views/mte_slice_ff.lib" }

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

[[crossing]]
scheme = "static"
from = ["u_slice*.sts_spill_seen"]
reason = "revision a0 ties each slice's spill flag low; in revision b0 it is a register on clk, the top's own clock"
