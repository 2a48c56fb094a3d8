include = "signoff/mte_slice.limits.toml"
design = "designs/mte_slice_b0.json"

[files]
synth = "build/b0/slice/synth.v"
def = "build/b0/slice/5_3_final.def"
gds = "build/b0/slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_slice.shift.sdc"]

# Port budgets of the slice, the project's own: the top keeps most of the
# cycle, since every slice port but rst_n and slice_id meets a flop at its pin
[[timing.port]]
name = ["slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The SRAMs, with the project's simulation models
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops take their scan twins after the floorplan and are stitched by location after placement; test_mode opens the clock gates and bypasses the reset synchronizers only in test"

# a0 lists sts_spill_seen as a constant output; in b0 a spare flop drives it

# References are 8-byte aligned
[[allow]]
what = "unread_input"
names = ["bi_ref[0]", "bi_ref[1]", "bi_ref[2]"]
reason = "references are 8-byte aligned, so the bank never reads the three low bits"

# METAL-ONLY CHANGE
# b0 is a0's routed slice with spare cells wired in and the tie of
# sts_spill_seen cut above M1: cells, places, pins, outline and the clock
# tree stay as they are, and so do M1 and the contacts below it
[frozen]
start = "build/slice/5_3_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
# The nets that the change rewires reach the spare cells' M1 pins through V1
# vias, which the check counts on M1; their M1 shapes are a0's.
except = ["u_regs.spill_seen_q_n", "u_regs.spill_seen_set", "u_regs.spill_seen_run", "u_regs.spill_seen_next",
          "spare_c0002_low", "_12302_", "_11895_", "net1539", "sts_spill_seen"]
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
