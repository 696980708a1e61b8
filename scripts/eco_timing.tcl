# Timing of a metal-only change at one corner and in one mode, on extracted
# wires: worst setup and hold, and the worst paths through each changed net.
# ECO_SPEF_OUT set: extracts the layout and writes its SPEF instead.

source flow/settings.tcl
source flow/common.tcl

set corner $::env(ECO_CORNER)
set label $::env(ECO_LABEL)
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
foreach library $liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $library]
}
read_def $::env(ECO_DEF)

# The kit's via resistances are set before extraction, as sign-off sets them.
if {[info exists ::env(ECO_SPEF_OUT)]} {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF_OUT)
  exit
}
read_spef $::env(ECO_SPEF)

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]


proc slack_ps {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]
}

puts [format "%-6s %-2s %-5s %-22s setup %8s  hold %8s" $label $corner $mode "worst" \
  [slack_ps -path_delay max] [slack_ps -path_delay min]]

set channel [open $::env(ECO_NETS)]
set nets [split [string trim [read $channel]] \n]
close $channel
foreach name $nets {
  if {[string match spare_g*_low $name]} continue
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts [format "%-6s %-2s %-5s %-22s setup %8s  hold %8s" $label $corner $mode $name "none" "none"]
    continue
  }
  puts [format "%-6s %-2s %-5s %-22s setup %8s  hold %8s" $label $corner $mode $name \
    [slack_ps -path_delay max -through $net] [slack_ps -path_delay min -through $net]]
}
