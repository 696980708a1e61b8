# Hand-off views of the final layout, one corner a session

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Every view is written in a session that holds one corner. With several
# corners loaded, the fast model takes the slow clock-to-output delays.
set corner [setting HANDOFF_CORNER]
if {$corner ni {SS TT FF}} {
  fail "HANDOFF_CORNER must be SS, TT or FF, not '$corner'"
}

# kit views at the corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
# The RAMs have one typical view, which serves every corner. The constraints
# derate it by 10% each way.
foreach library $liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $library]
}
read_def [setting FINAL_DEF $build_dir/6_final.def]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
# The kit's via resistances are set before extraction, as sign-off sets them.
set spef_out [setting SPEF_OUT]
if {$spef_out ne ""} {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_out
}

# abstract
set lef_file [setting LEF_FILE]
if {$lef_file ne ""} {
  write_abstract_lef -bloat_occupied_layers $lef_file
}

# pin order
# West and east pins share a line where they stand at the same height, so a
# mirror pair shows as one line and a broken pair as two.
proc pin_place {bterm} {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} {
        return [list west $y $layer]
      } elseif {[$box xMax] == [$die xMax]} {
        return [list east $y $layer]
      } elseif {[$box yMin] == [$die yMin]} {
        return [list south $x $layer]
      } elseif {[$box yMax] == [$die yMax]} {
        return [list north $x $layer]
      }
    }
  }
  fail "pin [$bterm getName] does not touch the die edge"
}

set pin_order_file [setting PIN_ORDER_FILE]
if {$pin_order_file ne ""} {
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] side place layer
    dict lappend sides $side [list $place $layer [$bterm getName]]
  }
  set rows {}
  foreach side {west east} {
    foreach pin [dict get $sides $side] {
      lassign $pin place layer name
      dict set rows $place $side [list $layer $name]
    }
  }
  set lines [list "# $design pin order, positions in um from the lower left corner of the die"]
  lappend lines "" "# west and east edges, bottom to top"
  lappend lines [format "%-9s %-6s %-20s %-6s %s" y layer west layer east]
  foreach place [lsort -integer [dict keys $rows]] {
    set row [dict get $rows $place]
    set fields [format "%-9.3f" [expr {double($place) / $dbu}]]
    foreach side {west east} {
      if {[dict exists $row $side]} {
        lassign [dict get $row $side] layer name
        append fields [format " %-6s %-20s" $layer $name]
      } else {
        append fields [format " %-6s %-20s" - -]
      }
    }
    lappend lines [string trimright $fields]
  }
  foreach side {south north} {
    if {![dict exists $sides $side]} continue
    lappend lines "" "# $side edge, left to right"
    lappend lines [format "%-9s %-6s %s" x layer pin]
    foreach pin [lsort -integer -index 0 [dict get $sides $side]] {
      lassign $pin place layer name
      lappend lines [format "%-9.3f %-6s %s" [expr {double($place) / $dbu}] $layer $name]
    }
  }
  set straps {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_supply_layer} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $net]
        }
      }
    }
  }
  lappend lines "" "# supply straps on $top_supply_layer, left to right"
  lappend lines [format "%-9s %-6s %s" x layer pin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap place net
    lappend lines [format "%-9.3f %-6s %s" [expr {double($place) / $dbu}] $top_supply_layer $net]
  }
  set channel [open $pin_order_file w]
  puts $channel [join $lines \n]
  close $channel
}

# timing on the extracted wires
set sdc [setting HANDOFF_SDC]
if {$sdc eq ""} {
  exit
}
read_spef [setting SPEF_FILE $build_dir/6_final.spef]
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

set liberty_file [setting LIBERTY_FILE]
if {$liberty_file ne ""} {
  write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $liberty_file
}

set written_sdc [setting SDC_OUT]
if {$written_sdc ne ""} {
  write_sdc -no_timestamp $written_sdc
}

# Clock insertion delay at the corner: the rising edge's arrival at every
# register and RAM clock pin, midway between early and late, on the extracted
# wires. A chip balances its tree to it.
set insertion_file [setting INSERTION_FILE]
if {$insertion_file ne ""} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  if {[llength $arrivals] < 1000} {
    fail "only [llength $arrivals] clock pins timed"
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set channel [open $insertion_file w]
  puts $channel [format "%s clock insertion delay %.1f ps mean, %.1f to %.1f ps over %d clock pins" \
    $corner [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  close $channel
}
