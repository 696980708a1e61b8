# Trial metal-only change on release 1.2 at 900 MHz: one register stage on the
# enable bit from the configuration decoder to the seed packer, in a spare
# flop. Run from the change's folder, which holds the patched RTL and model
# and the cases regenerated from that model.
include = "signoff/mapper_slice.limits.toml"
design = "design.json"

[files]
synth = "build/1_synth.v"
def = "build/8_eco.def"
gds = "build/8_eco.gds"

# functional mode at 900 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Metal-only: the same cells in the same places as the released layout, and
# no change to the pins, the pin order or the outline. The enable bit's net is
# redrawn whole, and its old wire ran on M6 and M7 to the scan path's hold
# buffer, so every metal and via mask up to M7 changes, and no layer is kept.
[frozen]
start = "build/start.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the change routes on M2 to M5, with via pads on M1, and redraws nets that ran on M2 to M7, so it re-spins M1 to M7 and V1 to V6"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# The abstract and pin order of the changed layout equal release 1.2's.
[[rebuilt]]
committed = "views/mapper_slice.lef"
built = "build/handoff/mapper_slice.lef"

[[rebuilt]]
committed = "views/pin_order.txt"
built = "build/handoff/pin_order.txt"
