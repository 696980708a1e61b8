# Area of a layout (DEF_FILE) by kind of cell, the utilization, and the
# outline that the target utilization would give at the same aspect ratio.
# Writes REPORT_FILE; exits 1 if the layout cannot be read or holds no cells.

source flow/settings.tcl
set def_file $::env(DEF_FILE)
set report_file $::env(REPORT_FILE)
set target_pct [expr {[info exists ::env(TARGET_UTILIZATION_PCT)] ? $::env(TARGET_UTILIZATION_PCT) : 54}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kinds, by master and then by the instance names that the layout steps give
# their own cells. Every other standard cell came from synthesis (resized or
# not), scan flops and clock gates included. Spare cells are placed before
# synthesis's cells are, and are counted apart, though they are standard cells.
proc kind {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match TAPCELL* $cell]} { return tap }
  if {[string match FILLER* $cell] || [string match DECAP* $cell]} { return fill }
  if {[regexp {^spare_g} $name]} { return spare }
  if {[regexp {^(clkbuf|clkload|cts)} $name]} { return clock_tree }
  if {[regexp {^hold} $name]} { return hold_repair }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
  if {[regexp {^(rebuffer|split|wire|max_cap|max_length|slew|fanout|gate_cloned|place|repair)} $name]} { return setup_repair }
  return synthesized
}

set spare_boxes {}
set reach {}
set registers {}
set kinds {synthesized spare port_buffer setup_repair hold_repair clock_tree tap fill macro}
foreach kind $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind $inst]
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict get $count synthesized] == 0} {
  puts stderr "AREA REPORT ERROR: no standard cells in $def_file"
  exit 1
}

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set cells [expr {[dict get $area synthesized] + [dict get $area spare] + [dict get $area port_buffer] + [dict get $area setup_repair] \
  + [dict get $area hold_repair] + [dict get $area clock_tree]}]
set used [expr {$cells + [dict get $area tap] + [dict get $area macro]}]
set aspect [expr {$core_height / $core_width}]
set target_area [expr {$used / ($target_pct / 100.0)}]
set target_width [expr {sqrt($target_area / $aspect)}]

set lines [list "Area of $def_file, um2" ""]
lappend lines [format "%-14s %8s %10s" kind cells area]
foreach kind $kinds {
  lappend lines [format "%-14s %8d %10.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
lappend lines ""
lappend lines [format "standard cells, all            %10.1f" $cells]
lappend lines [format "  without the clock tree      %10.1f" [expr {$cells - [dict get $area clock_tree]}]]
lappend lines [format "  without tree and repair     %10.1f" [expr {[dict get $area synthesized] + [dict get $area spare]}]]
lappend lines [format "  synthesized alone           %10.1f" [dict get $area synthesized]]
lappend lines [format "core %.2f x %.2f um, %.1f um2, utilization %.1f%% (cells, taps and macros)" \
  $core_width $core_height $core_area [expr {100.0 * $used / $core_area}]]
lappend lines [format "at %g%% and the same aspect ratio (%.2f): %.2f x %.2f um, %.0f um2" \
  $target_pct $aspect $target_width [expr {$target_width * $aspect}] $target_area]
# Reach of the spare groups: for each unit, the register furthest from the
# centre of its nearest group, in um along x plus y
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[dict exists $spare_boxes $group]} {
    lassign [dict get $spare_boxes $group] x0 y0 x1 y1
    dict set spare_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_centres [lmap {x0 y0 x1 y1} [concat {*}[dict values $spare_boxes]] {
  list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [string match spare_g* $name]} continue
  set unit [expr {[regexp {^(u_[a-z0-9_]+)} $name -> unit] ? $unit : "top"}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest inf
  foreach centre $spare_centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {![dict exists $reach $unit] || $nearest > [lindex [dict get $reach $unit] 0]} {
    dict set reach $unit [list $nearest $name]
  }
  dict incr registers $unit
}
set spare_misses 0
lappend lines "" [format "spare groups: %d, %d cells, %.1f um2; largest distance from a register to its nearest group, allowed %.1f um" \
  [dict size $spare_boxes] [dict get $count spare] [dict get $area spare] $spare_reach]
lappend lines [format "  %-20s %9s %9s  %s" unit registers distance "furthest register"]
foreach unit [lsort [dict keys $reach]] {
  lassign [dict get $reach $unit] distance name
  set verdict ""
  if {$distance > $spare_reach} {
    set verdict "  FAIL"
    incr spare_misses
  }
  lappend lines [format "  %-20s %9d %9.1f  %s%s" $unit [dict get $registers $unit] $distance $name $verdict]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[dict size $spare_boxes] == 0 || $spare_misses > 0} {
  puts stderr "AREA REPORT FAIL: [dict size $spare_boxes] spare groups, $spare_misses units beyond $spare_reach um of a spare group"
  exit 1
}
