# Setup timing of a layout at the slow corner, by unit: worst and total
# negative slack, the failing endpoints by unit, and the worst paths with
# their cell depth and threshold-voltage mix. A routed layout is extracted with
# the kit's rules, as sign-off extracts it; a placed one is estimated.
#
#   DEF_FILE=... SDC=... REPORT_FILE=... [PATHS=10] openroad -exit scripts/timing_paths.tcl
#
# Exits 1 if the layout or constraints cannot be read or nothing is timed.

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set def_file [setting DEF_FILE]
set sdc [setting SDC $sdc_file]
set report_file [setting REPORT_FILE]
set path_count [setting PATHS 10]
if {$def_file eq "" || $report_file eq ""} {
  fail "give DEF_FILE and REPORT_FILE"
}

read_kit
read_def $def_file
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set tree [expr {[llength [$clock_net getITerms]] <= 64}]
set ::clock_tree_built $tree
read_constraints $sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with the kit's rules"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc unit_of {name} {
  if {[string first . $name] < 0} {
    return "(ports and top level)"
  }
  lindex [split $name .] 0
}

proc flavour_of {cell} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
    return [dict get {R RVT L LVT SL SLVT} $vt]
  }
  return other
}

set lines {}
lappend lines "Setup timing at SS of $def_file"
lappend lines "constraints $sdc, parasitics $parasitics, clock [expr {$tree ? {propagated} : {ideal}}]"
lappend lines ""

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
set worst 0.0
set total 0.0
set units {}
set ::unit_worst {}
foreach end $ends {
  set slack [get_property $end slack]
  set total [expr {$total + $slack}]
  set worst [expr {min($worst, $slack)}]
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set unit [unit_of $name]
  dict incr units $unit
  if {![dict exists $::unit_worst $unit] || $slack < [dict get $::unit_worst $unit]} {
    dict set ::unit_worst $unit $slack
  }
}
lappend lines [format "worst negative slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
  $worst $total [llength $ends]]
lappend lines "" "failing endpoints by unit"
lappend lines [format "  %-28s %9s %12s" unit endpoints "worst (ps)"]
foreach unit [lsort [dict keys $units]] {
  lappend lines [format "  %-28s %9d %12.1f" $unit [dict get $units $unit] [dict get $::unit_worst $unit]]
}

set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1]
if {![llength $paths]} {
  fail "no timed path"
}
lappend lines "" "the $path_count worst paths: slack, cell depth, cells by threshold voltage"
set index 0
foreach path $paths {
  incr index
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[get_property $pin direction] ne "output"} continue
    lappend cells [get_full_name $inst] [get_property [get_property $inst liberty_cell] name]
  }
  set mix {}
  foreach {inst cell} $cells {
    dict incr mix [flavour_of $cell]
  }
  set mix_text [join [lmap vt {RVT LVT SLVT other} {
    expr {[dict exists $mix $vt] ? "$vt [dict get $mix $vt]" : [continue]}
  }] ", "]
  lappend lines [format "%2d. %7.1f ps  depth %2d  (%s)" $index [get_property $path slack] \
    [expr {[llength $cells] / 2}] $mix_text]
  lappend lines "    from [get_full_name [get_property $path startpoint]]"
  lappend lines "    to   [get_full_name [get_property $path endpoint]]"
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
