# Common steps of the layout stages

proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

proc read_kit {} {
  global tech_lef cell_lefs ram_lefs liberty_files
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
  }
  foreach library $liberty_files {
    read_liberty $library
  }
}

# Reads the constraints so that any query that matches nothing stops the run,
# where the timer alone would only warn and drop the line.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    fail "$file: $message"
  }
}

proc check_endpoints {} {
  if {![check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -generated_clocks]} {
    fail "check_setup finds unconstrained ports or endpoints"
  }
}

# Every macro lies inside the die, on the site grid, clear of the others, and
# with its M4 pins on tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $macros $i]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    if {([$box xMin] - [$die xMin]) % $site_width} {
      fail "macro $name is off the site grid"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {[lsearch -sorted -integer $tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]] < 0} {
        fail "pin [[$iterm getMTerm] getName] of macro $name is off the M4 tracks"
      }
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        fail "macros $name and [[lindex $macros $j] getName] overlap"
      }
    }
  }
}

# Every supply pin of every instance is on its net, and both nets form one grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid $net: $message"
    }
  }
}
