# Routing: global route and repair on its wires, antennas, detailed route, fill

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
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# global route
# Signals stay on M2 to M7, since M8 and M9 carry the chip's grid, and the
# clock trunks keep to M5 and above. A quarter of each layer is held back for
# pin access and detailed routing. On the first placement that left the
# tightest gcell at 94% of what the router can fill, with no overflow.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set congestion $reports/5_route_congestion.rpt
file delete -force $congestion
if {[catch {global_route -congestion_report_file $congestion} message]} {
  fail "global route: $message (congestion in $congestion)"
}

# repair on global routes
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin

# scan_en tree
# Case analysis hides the slew of the scan_en tree, which sign-off holds in
# every mode, so its limits are repaired once more with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints $sdc_file

# Hold is repaired to 10 ps, which covers the few ps by which our
# extraction and sign-off's differ at the fast corner.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/5_global_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/5_global_hold_$corner.txt
}
foreach scene [sta::scenes] {
  puts [format "global route: setup %s %.1f ps, hold %s %.1f ps" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# Detailed routing starts only from a global route without overflow. This
# router goes on past an overflow and keeps the markers of earlier routes in
# its report, so the old markers are cleared and the nets are routed once
# more, whole. Each marker left is a gcell edge over its adjusted capacity.
proc congestion_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  expr {$category eq "NULL" ? "" : $category}
}
set old_markers [congestion_markers]
if {$old_markers ne ""} {
  odb::dbMarkerCategory_destroy $old_markers
}
file delete -force $congestion
global_route -congestion_report_file $congestion
set markers [congestion_markers]
set overflow [expr {$markers eq "" ? 0 : [$markers getMarkerCount]}]
if {$overflow > 0} {
  fail "global route leaves $overflow gcell edges over capacity ($congestion)"
}

# antennas
if {[check_antennas -report_file $reports/5_global_antennas.txt] > 0} {
  repair_antennas -ratio_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/5_route_antennas.txt]

# Fill every gap of every row, taps kept. Decap cells are left out, because
# placed after routing they can break spacing to the wires.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies
# The edge rows lie under placement blockages and stay empty.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    set dx [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
    set dy [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area - double($dx) * $dy}]
    }
  }
}
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr taps [expr {[$master getName] eq $tap_cell}]
}
if {$cell_area < $row_area || $taps == 0} {
  fail "rows are not filled: [expr {($row_area - $cell_area) / [$block getDbUnitsPerMicron] ** 2}] um2 free, $taps taps"
}

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# reports on extracted wires, after the database is written
set spef $build_dir/5_route.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_constraints $sdc_file
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/5_route_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/5_route_hold_$corner.txt
}
set drc 0
if {[file exists $reports/5_route_drc.rpt]} {
  set channel [open $reports/5_route_drc.rpt]
  set drc [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set metrics [open $reports/5_route_metrics.txt w]
foreach scene [sta::scenes] {
  puts $metrics [format "setup_wns_%s_ps %.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $metrics [format "hold_wns_%s_ps %.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $metrics [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $metrics "router_violations $drc"
puts $metrics "antenna_violations $antennas"
close $metrics
puts [read [open $reports/5_route_metrics.txt]]
report_design_area
