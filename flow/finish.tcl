# Final views of the routed layout: database, DEF and netlist, and the last timing at both corners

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
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The routed layout must be legal, clean and complete.
set reports $build_dir/reports
file mkdir $reports
check_placement
check_macros
check_supplies
check_endpoints
if {[check_antennas] > 0} {
  fail "antenna violations on the routed layout"
}
drt::check_drc -output_file $reports/6_final_drc.rpt
set channel [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations > 0} {
  fail "$violations router violations ($reports/6_final_drc.rpt)"
}

# views
set physical_cells [list $tap_cell]
foreach flavour {R L SL} {
  lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# timing on extracted wires
# The SDC takes the mean clock arrival for the port budgets when it is read,
# so it is read again on the extracted wires.
set spef $build_dir/6_final.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_constraints $sdc_file
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/6_final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/6_final_hold_$corner.txt
}
set metrics [open $reports/6_final_metrics.txt w]
foreach scene [sta::scenes] {
  puts $metrics [format "setup_wns_%s_ps %.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $metrics [format "hold_wns_%s_ps %.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $metrics [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
close $metrics
puts [read [open $reports/6_final_metrics.txt]]
report_design_area

# Limits are reported with scan_en free, because case analysis hides the
# slew of its tree, which sign-off holds in every mode.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
