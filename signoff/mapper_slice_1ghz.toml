# The 1 GHz speed grade: the same RTL, outline, pins and pin order as the
# 900 MHz grade, built with make GRADE=1ghz in its own build folder
include = "signoff/mapper_slice_1ghz.limits.toml"
design = "design_1ghz.json"

[files]
synth = "build/mapper_slice_1ghz/1_synth.v"
def = "build/mapper_slice_1ghz/6_final.def"
gds = "build/mapper_slice_1ghz/6_final.gds"

# functional mode at 1 GHz
[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The grade drops into the floorplan of releases 1.0 and 1.1: the outline,
# the signal and supply pins and the pin order stay those of release 1.0's
# final layout
[frozen]
start = "signoff/release_1.0_start.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade takes the place of the 900 MHz slice in the chip without a change to its floorplan"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# Hand-off views of the grade, committed in views/1ghz/ by make views
# GRADE=1ghz, equal to the ones just built from the grade's final layout
[[rebuilt]]
committed = "views/1ghz/*.lib"
built = "build/mapper_slice_1ghz/handoff/*.lib"

[[rebuilt]]
committed = "views/1ghz/*.lef"
built = "build/mapper_slice_1ghz/handoff/*.lef"

[[rebuilt]]
committed = "views/1ghz/*.sdc"
built = "build/mapper_slice_1ghz/handoff/*.sdc"

[[rebuilt]]
committed = "views/1ghz/pin_order.txt"
built = "build/mapper_slice_1ghz/handoff/pin_order.txt"

# The project's own checks on the grade's layout, each planted with a bad
# input from tests/faults/. The damaged file is given to its check with
# make -o, so that make takes it as it is and rebuilds nothing in front of it.
# The faults that patch the RTL or the bench stand in the 900 MHz grade's
# configuration, since both grades share the RTL and the bench.
[[fault]]
name = "pin_off_mirror"
build = "python3 tests/faults/move_pin.py build/mapper_slice_1ghz/6_final.def ev_out_level[3] 96"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/6_final.def check-floorplan FLOORPLAN_DEF=build/mapper_slice_1ghz/6_final.def"
says = "ev_out_level[3] at 121.932 on M4"

[[fault]]
name = "clock_report_without_tree"
build = "cp build/mapper_slice_1ghz/3_place.def build/mapper_slice_1ghz/6_final.def"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/6_final.def clock-report"
says = "the layout has no clock tree"
needs = ["build/mapper_slice_1ghz/3_place.def"]

[[fault]]
name = "model_arc_raised"
build = "python3 tests/faults/raise_arc.py build/mapper_slice_1ghz/handoff/mapper_slice_ss.lib ev_in_level[0] 20"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/handoff/check/flat_ss.tcl -o build/mapper_slice_1ghz/handoff/mapper_slice_ss.lib check-models-ss"
says = "FAIL"

[[fault]]
name = "scan_input_rewired"
build = "python3 tests/faults/rewire_si.py build/mapper_slice_1ghz/6_final.v"
command = "make GRADE=1ghz scan-shift NETLIST=build/mapper_slice_1ghz/6_final.v"
says = "SCAN TRACE FAIL"
needs = ["build/mapper_slice_1ghz/6_final.v"]

[[fault]]
name = "gate_test_enable_low"
build = "python3 tests/faults/gate_se_low.py build/mapper_slice_1ghz/6_final.v"
command = "make GRADE=1ghz scan-shift NETLIST=build/mapper_slice_1ghz/6_final.v"
says = "SCAN TRACE FAIL"
needs = ["build/mapper_slice_1ghz/6_final.v"]

[[fault]]
name = "flop_clock_stuck"
build = "python3 tests/faults/flop_clock_stuck.py build/mapper_slice_1ghz/6_final.v"
command = "make GRADE=1ghz scan-shift NETLIST=build/mapper_slice_1ghz/6_final.v"
says = "SCAN SHIFT FAIL"
needs = ["build/mapper_slice_1ghz/6_final.v"]

[[fault]]
name = "inverter_to_buffer"
build = "python3 tests/faults/swap_inverter.py build/mapper_slice_1ghz/3_place.v"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/3_place.v equiv"
says = "FAIL: build/mapper_slice_1ghz/3_place.v was not proved equal to the RTL"
# Past 3 GB of project, sign-off copies a built file of over 1 MB only
# when it is named here, so each large stage of synthesis is named.
needs = [
  "build/mapper_slice_1ghz/3_place.v",
  "build/mapper_slice_1ghz/stages",
  "build/mapper_slice_1ghz/stages/ladder.txt",
  "build/mapper_slice_1ghz/stages/scanned.v",
  "build/mapper_slice_1ghz/stages/picked.v",
  "build/mapper_slice_1ghz/stages/clean.v",
  "build/mapper_slice_1ghz/stages/sums.v",
  "build/mapper_slice_1ghz/stages/swept.v",
  "build/mapper_slice_1ghz/stages/merged.v",
  "build/mapper_slice_1ghz/stages/tidied.v",
  "build/mapper_slice_1ghz/stages/gathered.v",
  "build/mapper_slice_1ghz/stages/spread.v",
  "build/mapper_slice_1ghz/stages/filled.v",
  "build/mapper_slice_1ghz/stages/adders.v",
  "build/mapper_slice_1ghz/stages/cells.v",
  "build/mapper_slice_1ghz/stages/mapped.v",
  "build/mapper_slice_1ghz/stages/sized.v",
]

[[fault]]
name = "clock_tree_slow"
build = "python3 tests/faults/slow_clock_tree.py build/mapper_slice_1ghz/6_final.def"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/6_final.def clock-report"
says = "FAIL: insertion delay"
needs = ["build/mapper_slice_1ghz/6_final.def"]

[[fault]]
name = "port_register_far"
build = "python3 tests/faults/move_port_register.py build/mapper_slice_1ghz/6_final.def 'u_event_path.west_valid$_SDFF_PP0_'"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/6_final.def clock-report"
says = "from its pin ev_in_valid, over 10.0 um"
needs = ["build/mapper_slice_1ghz/6_final.def"]

[[fault]]
name = "outline_over_goal"
build = "python3 tests/faults/grow_die.py build/mapper_slice_1ghz/6_final.def 2"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/6_final.def check-floorplan FLOORPLAN_DEF=build/mapper_slice_1ghz/6_final.def"
says = "outline      FAIL  die 144.000 x 216.000 um"
needs = ["build/mapper_slice_1ghz/6_final.def"]

[[fault]]
name = "utilization_under_target"
build = "python3 tests/faults/grow_die.py build/mapper_slice_1ghz/6_final.def 4"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/6_final.def check-floorplan FLOORPLAN_DEF=build/mapper_slice_1ghz/6_final.def"
says = "utilization  FAIL  53.80% of the core (final layout"
needs = ["build/mapper_slice_1ghz/6_final.def"]

[[fault]]
name = "grid_beyond_outline"
build = "python3 tests/faults/overhang_gds.py build/mapper_slice_1ghz/6_final.gds"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/6_final.gds -o build/mapper_slice_1ghz/handoff/mapper_slice.lef gds-picture"
says = "OUTLINE FAIL: 2 GDS shapes and 0 abstract rectangles"
needs = ["build/mapper_slice_1ghz/6_final.gds", "build/mapper_slice_1ghz/handoff/mapper_slice.lef"]

[[fault]]
name = "channel_spares_missing"
build = "python3 tests/faults/drop_spares.py build/mapper_slice_1ghz/6_final.def 24 35"
command = "make GRADE=1ghz -o build/mapper_slice_1ghz/6_final.def area-report"
says = "AREA REPORT FAIL: 24 spare groups"
needs = ["build/mapper_slice_1ghz/6_final.def"]
