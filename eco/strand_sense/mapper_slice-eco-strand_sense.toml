# Trial metal-only change on release 1.2 at 900 MHz: the chainer records its
# best anchor's strand inverted. Run from the change's folder, which holds the
# patched RTL and model and the cases regenerated from that model.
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
# no change to M6, M7, V5, V6, the pins, the pin order or the outline
[frozen]
start = "build/start.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "V5", "V6"]
reason = "the change routes on M2 to M5, with via pads on M1, and keeps the wires that still lead to the reconnected pins, so it re-spins only M1 to M5 and V1 to V4"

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
