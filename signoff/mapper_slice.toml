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

# Drop-in replacement for release 1.0: the outline, the signal and supply
# pins and the pin order stay those of its final layout
[frozen]
start = "signoff/release_1.0_start.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.1 replaces release 1.0 in the chip without a change to its floorplan"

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

# The project's own checks, each planted with a bad input from tests/faults/.
# The damaged file is given to its check with make -o, so that make takes it
# as it is and rebuilds nothing in front of it.
[[fault]]
name = "pin_off_mirror"
build = "python3 tests/faults/move_pin.py build/mapper_slice/6_final.def ev_out_level[3] 96"
command = "make -o build/mapper_slice/6_final.def check-floorplan FLOORPLAN_DEF=build/mapper_slice/6_final.def"
says = "ev_out_level[3] at 121.932 on M4"

[[fault]]
name = "clock_report_without_tree"
build = "cp build/mapper_slice/3_place.def build/mapper_slice/6_final.def"
command = "make -o build/mapper_slice/6_final.def clock-report"
says = "the layout has no clock tree"
needs = ["build/mapper_slice/3_place.def"]

[[fault]]
name = "model_arc_raised"
build = "python3 tests/faults/raise_arc.py build/mapper_slice/handoff/mapper_slice_ss.lib ev_in_level[0] 20"
command = "make -o build/mapper_slice/handoff/check/flat_ss.tcl -o build/mapper_slice/handoff/mapper_slice_ss.lib check-models-ss"
says = "FAIL"

[[fault]]
name = "credit_counter_unreset"
patch = "tests/faults/credit_reset.patch"
command = "make xcheck-rtl"
says = "XCHECK FAIL"

[[fault]]
name = "scan_input_rewired"
build = "python3 tests/faults/rewire_si.py build/mapper_slice/6_final.v"
command = "make scan-shift NETLIST=build/mapper_slice/6_final.v"
says = "SCAN TRACE FAIL"
needs = ["build/mapper_slice/6_final.v"]

[[fault]]
name = "gate_test_enable_low"
build = "python3 tests/faults/gate_se_low.py build/mapper_slice/6_final.v"
command = "make scan-shift NETLIST=build/mapper_slice/6_final.v"
says = "SCAN TRACE FAIL"
needs = ["build/mapper_slice/6_final.v"]

[[fault]]
name = "flop_clock_stuck"
build = "python3 tests/faults/flop_clock_stuck.py build/mapper_slice/6_final.v"
command = "make scan-shift NETLIST=build/mapper_slice/6_final.v"
says = "SCAN SHIFT FAIL"
needs = ["build/mapper_slice/6_final.v"]

[[fault]]
name = "inverter_to_buffer"
build = "python3 tests/faults/swap_inverter.py build/mapper_slice/3_place.v"
command = "make -o build/mapper_slice/3_place.v equiv"
says = "FAIL: build/mapper_slice/3_place.v was not proved equal to the RTL"
# Past 3 GB of project, sign-off copies a built file of over 1 MB only
# when it is named here, so each large stage of synthesis is named.
needs = [
  "build/mapper_slice/3_place.v",
  "build/mapper_slice/stages",
  "build/mapper_slice/stages/ladder.txt",
  "build/mapper_slice/stages/scanned.v",
  "build/mapper_slice/stages/picked.v",
  "build/mapper_slice/stages/clean.v",
  "build/mapper_slice/stages/sums.v",
  "build/mapper_slice/stages/swept.v",
  "build/mapper_slice/stages/merged.v",
  "build/mapper_slice/stages/tidied.v",
  "build/mapper_slice/stages/gathered.v",
  "build/mapper_slice/stages/spread.v",
  "build/mapper_slice/stages/filled.v",
  "build/mapper_slice/stages/adders.v",
  "build/mapper_slice/stages/cells.v",
  "build/mapper_slice/stages/mapped.v",
  "build/mapper_slice/stages/sized.v",
]

[[fault]]
name = "table_two_entries"
patch = "tests/faults/table_two_entries.patch"
command = "make bench-run TEST=workload"
says = "merge table full"

[[fault]]
name = "log2_fine_bit"
patch = "tests/faults/log2_fine_bit.patch"
command = "make unit-log2"
says = "LOG2 TABLE FAIL 16 of 65536 gaps"

[[fault]]
name = "clock_tree_slow"
build = "python3 tests/faults/slow_clock_tree.py build/mapper_slice/6_final.def"
command = "make -o build/mapper_slice/6_final.def clock-report"
says = "FAIL: insertion delay"
needs = ["build/mapper_slice/6_final.def"]

[[fault]]
name = "port_register_far"
build = "python3 tests/faults/move_port_register.py build/mapper_slice/6_final.def 'u_event_path.west_valid$_SDFF_PP0_'"
command = "make -o build/mapper_slice/6_final.def clock-report"
says = "from its pin ev_in_valid, over 10.0 um"
needs = ["build/mapper_slice/6_final.def"]

[[fault]]
name = "outline_over_goal"
build = "python3 tests/faults/grow_die.py build/mapper_slice/6_final.def 2"
command = "make -o build/mapper_slice/6_final.def check-floorplan FLOORPLAN_DEF=build/mapper_slice/6_final.def"
says = "outline      FAIL  die 144.000 x 216.000 um"
needs = ["build/mapper_slice/6_final.def"]

[[fault]]
name = "utilization_under_target"
build = "python3 tests/faults/grow_die.py build/mapper_slice/6_final.def 3"
command = "make -o build/mapper_slice/6_final.def check-floorplan FLOORPLAN_DEF=build/mapper_slice/6_final.def"
says = "utilization  FAIL  53.56% of the core (final layout"
needs = ["build/mapper_slice/6_final.def"]

[[fault]]
name = "east_extra_credit"
patch = "tests/faults/east_extra_credit.patch"
command = "make bench-run TEST=credits"
says = "record sent east with no credit held"

[[fault]]
name = "grid_beyond_outline"
build = "python3 tests/faults/overhang_gds.py build/mapper_slice/6_final.gds"
command = "make -o build/mapper_slice/6_final.gds -o build/mapper_slice/handoff/mapper_slice.lef gds-picture"
says = "OUTLINE FAIL: 2 GDS shapes and 0 abstract rectangles"
needs = ["build/mapper_slice/6_final.gds", "build/mapper_slice/handoff/mapper_slice.lef"]

[[fault]]
name = "channel_spares_missing"
build = "python3 tests/faults/drop_spares.py build/mapper_slice/6_final.def 24 35"
command = "make -o build/mapper_slice/6_final.def area-report"
says = "AREA REPORT FAIL: 24 spare groups"
needs = ["build/mapper_slice/6_final.def"]

[[fault]]
name = "credit_beyond_contract"
patch = "tests/faults/credit_beyond_contract.patch"
command = "make bench-run TEST=credits_contract"
says = "credit returned 17 cycles after its record, beyond the link contract of 16"

[[fault]]
name = "table_bound_lowered"
patch = "tests/faults/table_bound_lowered.patch"
command = "make bench-run TEST=credits_contract"
says = "merge table holds 9 entries, over the bound of 8"

[[fault]]
name = "merge_tag_search_or"
patch = "tests/faults/merge_tag_search_or.patch"
command = "make bench-run TEST=merge"
says = "record 11 of segment 0: expected tag 1440b score 0080 strand 0 pos 045000d, seen tag 1440b score 00b0"

[[fault]]
name = "reference_level_pair"
patch = "tests/faults/reference_level_pair.patch"
command = "make bench-run TEST=chain"
says = "record 696 of segment 0: expected tag 132b8 score 00ec strand 0 pos 00d002d, seen tag 132b8 score 0114"
