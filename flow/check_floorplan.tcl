# Holds a placed layout (DEF_FILE) and the layout settings to the floorplan
# and scan targets; exits 1 on any miss.

source flow/settings.tcl
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$build_dir/3_place.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc verdict {name ok detail} {
  global misses
  puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr misses
  }
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Outline and utilization. The final layout (6_final) must reach the target
# of 54%, counting standard cells, taps, spare cells and SRAMs over the core,
# and fill aside. A placed layout still lacks the clock tree and the hold
# buffers, about 1.5 points, so it is held to 52% only.
set final [string match *6_final* [file tail $def_file]]
# limits_file comes from the settings
set goal ""
set goal_min ""
if {![catch {open $limits_file} file]} {
  if {[regexp {figure\s*=\s*"die_area_um2"([^\[]*)} [read $file] -> body]} {
    regexp {\nmax\s*=\s*([0-9.]+)} $body -> goal
    regexp {\nmin\s*=\s*([0-9.]+)} $body -> goal_min
  }
  close $file
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
if {$goal eq ""} {
  verdict outline 0 "no die_area_um2 goal found in $limits_file"
} elseif {$goal_min eq ""} {
  verdict outline [expr {$die_area <= $goal}] [format "die %.3f x %.3f um, %.1f um2 (goal at most %s)" $die_width $die_height $die_area $goal]
} else {
  verdict outline [expr {$die_area >= $goal_min && $die_area <= $goal}] \
    [format "die %.3f x %.3f um, %.1f um2 (goal %s to %s)" $die_width $die_height $die_area $goal_min $goal]
}
verdict aspect [expr {2 * [$die dy] == 3 * [$die dx]}] [format "height %.3f um is 1.5 times the width" $die_height]
set step [expr {round(2.16 * $dbu)}]
verdict height [expr {[$die dy] % $step == 0}] [format "height %.3f um is a whole number of 2.16 um steps" $die_height]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
set floor [expr {$final ? 54.0 : 52.0}]
verdict utilization [expr {$utilization >= $floor && $utilization <= 58}] \
  [format "%.2f%% of the core (%s layout: %.0f to 58)" $utilization [expr {$final ? "final" : "placed"}] $floor]

# SLVT share of the standard cells, fill and taps aside, against the
# leakage budget of 32%
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
verdict slvt [expr {$cells > 0 && $slvt_share <= 32}] [format "%.1f%% of %d cells (at most 32)" $slvt_share $cells]

# RAMs: halos, keep-outs and orientations
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
verdict rams [expr {[llength $macros] == 8}] "[llength $macros] macros"
set halo [expr {round($macro_halo * $dbu)}]
set bank_block_east 0
set ram_height 0
foreach ram $macros {
  set name [$ram getName]
  if {![regexp {u_bank_([0-3])[./]u_(bucket|position)_ram} $name -> bank kind]} {
    verdict rams 0 "$name is no bank RAM"
    continue
  }
  set box [$ram getBBox]
  set orient [$ram getOrient]
  set bank_block_east [expr {max($bank_block_east, [$box xMax])}]
  set ram_height [expr {max($ram_height, [$box dy])}]
  set halo_box [$ram getHalo]
  verdict halo [expr {$halo_box ne "NULL" && [$halo_box xMin] >= $halo && [$halo_box yMin] >= $halo && [$halo_box xMax] >= $halo && [$halo_box yMax] >= $halo}] $name

  set north [expr {$bank < 2}]
  set flush [expr {$north ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
  verdict flush [expr {$flush >= 0 && $flush <= 0.048 * $dbu}] "$name [um $flush] um from the [expr {$north ? "north" : "south"} ] edge"
  set mirrored [expr {$orient in {MX R180}}]
  verdict mirror [expr {$north != $mirrored}] "$name $orient"
  set pin_edge($bank,$kind) [expr {$orient in {R0 MX} ? [$box xMin] : [$box xMax]}]
  set side($bank,$kind) [expr {$orient in {R0 MX} ? "west" : "east"}]

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      verdict keepout 0 "row [$row getName] enters the halo of $name"
      break
    }
  }
}
foreach bank {0 1 2 3} {
  if {![info exists pin_edge($bank,bucket)] || ![info exists pin_edge($bank,position)]} continue
  set channel [expr {abs([um $pin_edge($bank,bucket)] - [um $pin_edge($bank,position)])}]
  set facing [expr {$side($bank,bucket) ne $side($bank,position)}]
  verdict channel [expr {$facing && abs($channel - $channel_width) < 0.1}] \
    [format "bank %d RAM pins face each other %.2f um apart (%s, %s)" $bank $channel $side($bank,position) $side($bank,bucket)]
}
verdict west [expr {[info exists side(0,position)] && $side(0,position) eq "east" && $side(2,position) eq "east"}] "west position RAMs face east"

# pins
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    verdict pins 0 "$name has no pin"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set box [$shape getBox]
  set layer [[$shape getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(ev|mg)_in_} $name]} {
    set edge west
    set at_edge [expr {[$box xMin] == [$die xMin]}]
  } elseif {[regexp {^(ev|mg)_out_} $name]} {
    set edge east
    set at_edge [expr {[$box xMax] == [$die xMax]}]
  } else {
    set edge south
    set at_edge [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$at_edge} {
    verdict pins 0 "$name is not on the $edge edge"
    incr misplaced
  }
  set place($name) [list $y $layer [expr {([$box xMin] + [$box xMax]) / 2}]]
}
verdict pins [expr {!$misplaced}] "[array size place] pins on their edges"
set pairs 0
foreach name [array names place] {
  if {![regexp {^(ev|mg)_in_} $name]} continue
  set mirror [string map {_in_ _out_} $name]
  if {![info exists place($mirror)]} {
    verdict mirror_pin 0 "$name has no $mirror"
    continue
  }
  lassign $place($name) y layer
  lassign $place($mirror) mirror_y mirror_layer
  if {$y != $mirror_y || $layer ne $mirror_layer} {
    verdict mirror_pin 0 "$name at [um $y] on $layer, $mirror at [um $mirror_y] on $mirror_layer"
    continue
  }
  if {$y < [$die yMin] + $ram_height || $y > [$die yMax] - $ram_height} {
    verdict band 0 "$name at [um $y] um lies beside a RAM"
  }
  incr pairs
}
verdict mirror_pin [expr {$pairs == 106}] "$pairs west and east pairs at one height and layer"
verdict clock [expr {[info exists place(clk)] && [lindex $place(clk) 2] > $bank_block_east}] "clk below the east logic"

# routing layers
set top_level [[$tech findLayer M7] getRoutingLevel]
verdict layers [expr {$max_routing_layer in {M1 M2 M3 M4 M5 M6 M7}}] "settings route signals up to $max_routing_layer"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} continue
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
verdict layers [expr {![llength $high]}] "nothing above M7 [lrange $high 0 3]"

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Follows a net back through buffers, inverters and delay cells to a cell or a
# port, and counts the inversions on the way.
proc source_of {net} {
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list none {} $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
      }
      return [list none {} $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      incr inversions [string match INV* $master]
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list cell $inst $inversions]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    lassign [source_of [[$inst findITerm SE] getNet]] kind from inversions
    if {$kind ne "port" || $from ne "scan_en" || $inversions % 2} {
      verdict scan_en 0 "[$inst getName] SE is not driven by scan_en"
    }
  }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set at [source_of [$port getNet]]
  while {[lindex $at 0] eq "cell"} {
    set flop [lindex $at 1]
    if {![string match SDFH* [[$flop getMaster] getName]] || $length > $scan_flops} {
      break
    }
    incr length
    set at [source_of [[$flop findITerm SI] getNet]]
  }
  if {[lrange $at 0 1] ne [list port "scan_in\[$chain\]"]} {
    switch [lindex $at 0] {
      cell { set stop [[lindex $at 1] getName] }
      port { set stop [lindex $at 1] }
      default { set stop "an undriven net" }
    }
    verdict chain 0 "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] (stops at $stop)"
  }
  lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict chains [expr {[llength $lengths] == 8 && $spread <= 1 && [tcl::mathop::+ {*}$lengths] == $scan_flops}] \
  "lengths $lengths of $scan_flops scan flops"

# spare cells: fixed, untouchable, inputs on their group's tie, flops on clk
set spare_cells 0
set spare_groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g([0-9]+)_} $name -> group]} continue
  incr spare_cells
  if {$group ni $spare_groups} {
    lappend spare_groups $group
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    verdict spares 0 "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    set want [expr {$pin eq "CLK" ? "clk" : "spare_g${group}_low"}]
    if {$pin eq "CLK"} {
      set ok [expr {[lrange [source_of $net] 0 1] eq {port clk}}]
    } else {
      set ok [expr {$net_name eq $want}]
    }
    if {!$ok} {
      verdict spares 0 "$name/$pin is on $net_name, not on the $want net"
    }
  }
}
set expected_groups [expr {[tcl::mathop::* {*}$spare_grid_east] + [tcl::mathop::* {*}$spare_grid_band] \
  + 2 * [tcl::mathop::* {*}$spare_grid_channel]}]
verdict spares [expr {[llength $spare_groups] == $expected_groups && $spare_cells == $expected_groups * [llength $spare_group]}] \
  "$spare_cells spare cells in [llength $spare_groups] groups (settings: $expected_groups of [llength $spare_group])"

puts "floorplan check: $misses misses"
exit [expr {$misses > 0}]
