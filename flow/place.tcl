# Placement: global placement, scan stitching, repair, detailed placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_kit
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
check_endpoints

global_placement -timing_driven -routability_driven -density $place_density

# The link port registers, fixed beside their pins for global placement, may
# be resized and legalized from here on.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock] && ![string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

source flow/scan_stitch.tcl

# Each port switches in some mode, so each gets a buffer. The fanout limit
# also has repair build the scan_en tree, which case analysis would else hide.
estimate_parasitics -placement
buffer_ports

# Setup repair took out the buffers of two inst_id inputs in an earlier run,
# which left those ports on logic with no buffer. The nets from the ports to
# their buffers are kept as they are; the clock's is left to the tree.
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] ne "clk"} {
    set_dont_touch [get_nets -of_objects $port]
  }
}
foreach port [get_ports -filter "direction == output"] {
  set_dont_touch [get_nets -of_objects $port]
}

set_max_fanout $max_fanout [current_design]
repair_design -case_ports
repair_timing -setup

detailed_placement
global_connect
check_placement
check_macros
check_supplies
check_endpoints

# reports
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.txt
report_tns -digits 1 > $reports/3_place_tns.txt
report_wns -digits 1 > $reports/3_place_wns.txt
report_worst_slack -min -digits 1 > $reports/3_place_hold_wns.txt
report_design_area > $reports/3_place_area.txt

# cells, area, utilization and SLVT share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set all_area [expr {$all_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set metrics [list \
  [format "setup_wns_ps %.1f" [sta::worst_slack -max]] \
  [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
  [format "hold_wns_ps %.1f" [sta::worst_slack -min]] \
  "cells $cells" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "utilization_pct %.1f" [expr {100 * $all_area / $core_area}]] \
  [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]]
set file [open $reports/3_place_metrics.txt w]
puts $file [join $metrics \n]
close $file
puts [join $metrics \n]

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells $tap_cell $build_dir/3_place.v
