include = "signoff/mapper_slice.limits.toml"
design = "design.json"

[files]
synth = "build/mapper_slice/1_synth.v"
def = "build/mapper_slice/6_final.def"
gds = "build/mapper_slice/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# Hand-off views, committed in views/ by make views, equal to the ones just
# built from the final layout
[[rebuilt]]
committed = "views/*.lib"
built = "build/mapper_slice/handoff/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built = "build/mapper_slice/handoff/*.lef"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/mapper_slice/handoff/*.sdc"

[[rebuilt]]
committed = "views/pin_order.txt"
built = "build/mapper_slice/handoff/pin_order.txt"
