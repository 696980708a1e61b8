# Spare cell groups, fixed before placement on grids over the east logic, the
# middle band and the channels between the RAMs north and south of it. Every cell of group NN is named spare_gNN_KIND_INDEX, and
# its inputs share the group's tie-low net spare_gNN_low. The flops are
# clocked by clk, so that an ECO finds them on the clock tree and timed.

set spare_masters [lmap cell $spare_group { $db findMaster ${cell}_ASAP7_75t_$spare_flavour }]
set group_width 0
foreach master $spare_masters {
  incr group_width [$master getWidth]
}
set site [expr {round($site_width * $dbu)}]

# rows and what already sits in them (taps)
set rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < [lindex $edge_rows 1] || $y >= [lindex $edge_rows 2]} continue
  lappend rows [list $y $row]
}
set rows [lsort -integer -index 0 $rows]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_at {y x0 x1} {
  global taken
  if {![info exists taken($y)]} {
    return 1
  }
  foreach span $taken($y) {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Finds the free run of sites nearest to (x, y), searching the nearest rows
# first and then outwards along each row.
proc spare_spot {x y} {
  global rows group_width site
  set nearest 0
  set distance inf
  for {set i 0} {$i < [llength $rows]} {incr i} {
    set d [expr {abs([lindex $rows $i 0] - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $i
    }
  }
  for {set step 0} {$step < 40} {incr step} {
    foreach i [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      if {$i < 0 || $i >= [llength $rows]} continue
      set row [lindex $rows $i 1]
      set box [$row getBBox]
      set origin [expr {[$box xMin] + round(($x - $group_width / 2.0 - [$box xMin]) / $site) * $site}]
      for {set shift 0} {$shift < 400} {incr shift} {
        foreach start [list [expr {$origin + $shift * $site}] [expr {$origin - $shift * $site}]] {
          if {$start < [$box xMin] || $start + $group_width > [$box xMax]} continue
          if {[free_at [$box yMin] $start [expr {$start + $group_width}]]} {
            return [list $row $start]
          }
        }
      }
    }
  }
  fail "no room for a spare group near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# group centres
set east_x0 [expr {$bank_block_east + $macro_halo}]
set band_y0 [expr {$position_height + $macro_halo}]
set band_y1 [expr {$height - $position_height - $macro_halo}]
set channel_x0 [expr {$position_width + $macro_halo}]
set channel_x1 [expr {$x_position_east - $macro_halo}]
set centres {}
foreach {region x0 x1 y0 y1} [list \
  $spare_grid_east $east_x0 $width 0 $height \
  $spare_grid_band 0 [expr {$bank_block_east - $macro_halo}] $band_y0 $band_y1 \
  $spare_grid_channel $channel_x0 $channel_x1 $band_y1 $height \
  $spare_grid_channel $channel_x0 $channel_x1 0 $band_y0] {
  lassign $region columns lines
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [expr {round(($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu)}] \
        [expr {round(($y0 + ($line + 0.5) * ($y1 - $y0) / $lines) * $dbu)}]
    }
  }
}

# groups
set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach {x y} $centres {
  lassign [spare_spot $x $y] row start
  set row_box [$row getBBox]
  set tie [odb::dbNet_create $block [format spare_g%02d_low $group]]
  set cursor $start
  array unset used
  foreach master $spare_masters {
    regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
    set kind [string tolower $kind]
    set index [expr {[info exists used($kind)] ? $used($kind) : 0}]
    set used($kind) [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master [format spare_g%02d_%s_%d $group $kind $index]]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$row_box yMin]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tielo"} {
        $iterm connect $tie
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    $inst setDoNotTouch 1
    incr cursor [$master getWidth]
  }
  $tie setDoNotTouch 1
  lappend taken([$row_box yMin]) [list $start $cursor]
  incr group
}
global_connect
puts [format "spares: %d groups of %d cells, %.1f um2" $group [llength $spare_masters] $spare_area]
