# Clock tree: tree on M5 and above, RAM clocks on the register tree, repair at both corners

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
read_db $build_dir/3_place.odb
read_constraints $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RAM clock buffers
# The tree builder gives macros a tree of their own, which arrives well apart
# from the registers. Each RAM clock pin gets a buffer of its own beside it
# instead, and the builder balances that buffer, with the RAM behind it, as
# one more sink of the register tree. RAMs hung on register leaves after the
# tree came 40 to 200 ps late, because the nearest ungated leaves lie 40 to
# 80 um from their pins and each pin loads 25 fF.
set clock_net [[$block findBTerm clk] getNet]
set rams {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend rams [$iterm getInst]
  }
}
if {[llength $rams] != 8} {
  fail "[llength $rams] RAM clock pins on clk, not 8"
}
foreach ram $rams {
  set box [[$ram findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [string map {. _} [$ram getName]]_clock
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$ram getName]/clk] \
    -location [list $x $y] -buffer_name $name -net_name $name
}
detailed_placement

# tree
# LVT buffers on M5 and above keep the insertion delay under 350 ps. The skew
# bound keeps every register, the port registers on both edges among them,
# near the mean arrival. The slew aim leaves room under the 60 ps clock slew
# limit at the typical corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 60
estimate_parasitics -placement
source tools/hooks.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  {*}[tree_bound_options $clock_max_skew $clock_max_slew]

# scan_en tree
# Setup repair takes scan_en for the constant of case analysis and took most
# buffers of its tree out, which left one inverter driving 23 loads at 378 ps
# of slew, while sign-off holds its slew in every mode. The tree that
# placement built is kept.
set scan_tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend scan_tree [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set_dont_touch [get_cells $scan_tree]
puts "scan_en tree: [llength $scan_tree] buffers and inverters kept"

# Port budgets count from the mean arrival, which the tree has just set.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired to 10 ps, which covers the few ps by which our
# extraction and sign-off's differ at the fast corner.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement
check_supplies

# reports
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_cts -out_file $reports/4_cts_tree.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/4_cts_hold_$corner.txt
}
set metrics [open $reports/4_cts_metrics.txt w]
foreach scene [sta::scenes] {
  puts $metrics [format "setup_wns_%s_ps %.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $metrics [format "hold_wns_%s_ps %.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $metrics [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
close $metrics
puts [read [open $reports/4_cts_metrics.txt]]
report_design_area

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
