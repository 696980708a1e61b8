# ECO on the routed layout: repair the last violations, then route only what changed

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# kit views, slow and fast corners
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
foreach library $liberty_files {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set target [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
read_db $build_dir/$source_stage.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Parasitics: sign-off's own extraction where its folder is given
# (ECO_SPEF_DIR, with SS.spef and FF.spef), else our extraction. The SDC
# takes the mean clock arrival for the port budgets when it is read, so it is
# read again on the extracted wires.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  set spef $build_dir/${target}_before.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
read_constraints $sdc_file
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/${target}_before_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/${target}_before_hold.txt

remove_fillers

# Each net's pins, their cells and places, to find the nets that the repair touches.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrigin]
  }]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  dict set before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# repair
global_route -start_incremental
repair_design
repair_timing -setup

# scan_en tree
# Case analysis hides the slew of the scan_en tree, which sign-off holds in
# every mode, so its limits are repaired once more with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints $sdc_file

# Hold is repaired to 12 ps on extracted wires. The routed layout's own
# extraction and sign-off's differed by up to 1.2 ps at the fast corner.
set hold_margin 12
repair_timing -hold -hold_margin $hold_margin

# Cells that kept their master are locked while the new and resized cells
# are legalized, so that only those move.
set locked {}
foreach {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [$net getWire] eq "NULL"} continue
  if {[net_pins $net] ne [dict get $before $name]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched routed nets touched, [expr {[llength [$block getInsts]] - $cells_before}] cells added"
global_route -end_incremental

# route, antennas and fill
detailed_route -output_drc $reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas] > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1
}
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies

set physical_cells [concat [list $tap_cell] $fill_cells]
write_db $build_dir/$target.odb
write_def $build_dir/$target.def
write_verilog -remove_cells $physical_cells $build_dir/$target.v

# reports on extracted wires, after the database is written
set spef $build_dir/$target.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_constraints $sdc_file
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/${target}_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/${target}_hold_$corner.txt
}
set channel [open $reports/${target}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set metrics [open $reports/${target}_metrics.txt w]
foreach scene [sta::scenes] {
  puts $metrics [format "setup_wns_%s_ps %.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $metrics [format "hold_wns_%s_ps %.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $metrics [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $metrics "touched_nets $touched"
puts $metrics "router_violations $violations"
close $metrics
puts [read [open $reports/${target}_metrics.txt]]
report_design_area

if {$violations > 0} {
  fail "$violations router violations after the ECO ($reports/${target}_drc.rpt)"
}
