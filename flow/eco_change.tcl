# Gate-level step of a metal-only change: applies a change script to the
# released final layout and writes the changed DEF with the list of changed nets

source flow/settings.tcl
source flow/common.tcl

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set change_script [setting ECO_SCRIPT]
set start_def [setting ECO_START]
set out_dir [setting ECO_OUT]
set ledger_file [setting ECO_LEDGER]
set dry_run [setting ECO_DRY_RUN 0]
if {$change_script eq "" || $start_def eq "" || $out_dir eq ""} {
  fail "ECO_SCRIPT, ECO_START and ECO_OUT must be set"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells before the change
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# spares that released changes use
set taken {}
if {$ledger_file ne "" && [file exists $ledger_file]} {
  set channel [open $ledger_file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend taken [lindex $line 0]
  }
  close $channel
}

set changed_nets {}
set used_spares {}

proc mark_changed {net} {
  if {$net ne "NULL" && [$net getName] ni $::changed_nets} {
    lappend ::changed_nets [$net getName]
  }
}

# The pins that a net loses, so that routing can cut back the wire that led
# to them and keep the rest
proc pin_shapes {iterm} {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

set pin_lines {}
proc mark_removed {net iterm} {
  foreach shape [pin_shapes $iterm] {
    lappend ::pin_lines "[$net getName] removed [string map {" " _} [pin_name $iterm]] [join $shape " "]"
  }
}

proc micron {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A register by its RTL name, such as u_chainer.score_item[27]. Synthesis
# appends the kind of flop after a dollar sign, and DEF escapes the brackets.
proc eco_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {($plain eq $name || [string first "$name\$" $plain] == 0) && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "register $name matches [llength $found] registers"
  }
  return [lindex $found 0]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_net_of {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The nearest free spare of a kind within reach of every given point. Kinds
# are the spare names' middle part (inv, buf, nand2, nor2, ao22, sdfhx1).
proc eco_spare {kind points} {
  set reach [expr {round($::spare_reach * $::dbu)}]
  set best ""
  set best_far inf
  set nearest ""
  set nearest_far inf
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g\[0-9\]+_${kind}_\[0-9\]+\$" $name]} continue
    if {$name in $::taken || $name in $::used_spares} continue
    set place [centre $inst]
    set far 0
    foreach point $points {
      set far [expr {max($far, [distance $place $point])}]
    }
    if {$far < $nearest_far} {
      set nearest $inst
      set nearest_far $far
    }
    if {$far <= $reach && $far < $best_far} {
      set best $inst
      set best_far $far
    }
  }
  set point [lindex $points 0]
  if {$best eq ""} {
    set where "([micron [lindex $point 0]], [micron [lindex $point 1]])"
    if {$nearest eq ""} {
      fail "no free $kind spare is left anywhere, needed near $where"
    }
    set place [centre $nearest]
    fail "no free $kind spare within $::spare_reach um of $where; the nearest free one is [$nearest getName] at ([micron [lindex $place 0]], [micron [lindex $place 1]]), [micron $nearest_far] um away"
  }
  lappend ::used_spares [$best getName]
  $best setDoNotTouch 0
  puts [format "spare %-24s %s at (%s, %s), %s um from the farthest pin" [$best getName] $kind \
    [micron [lindex [centre $best] 0]] [micron [lindex [centre $best] 1]] [micron $best_far]]
  return $best
}

# takes a spare input off its group's tie net
proc eco_untie {inst pin} {
  set iterm [eco_pin $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match spare_g*_low [$net getName]]} {
    fail "[pin_name $iterm] is not on a spare tie net"
  }
  $net setDoNotTouch 0
  mark_changed $net
  mark_removed $net $iterm
  $iterm disconnect
  return $iterm
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old
    mark_removed $old $iterm
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  mark_changed $net
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  mark_changed $net
  return $net
}

# A signal through its buffer tree: every net that carries it at the given
# polarity (0 as at the start net, 1 inverted), through buffers and inverters.
proc eco_tree_nets {start polarity} {
  set found {}
  set queue [list [list $start 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    if {$inverted == $polarity} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set cell [$master getName]
      if {[regexp {^(BUF|HB)} $cell]} {
        set step 0
      } elseif {[regexp {^INV} $cell]} {
        set step 1
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $step}]]
        }
      }
    }
  }
  return $found
}

# the net of a tree whose nearest pin lies closest to a point
proc eco_nearest_net {nets point} {
  set best ""
  set best_far inf
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set far [distance [centre $iterm] $point]
      if {$far < $best_far} {
        set best $net
        set best_far $far
      }
    }
  }
  if {$best eq ""} {
    fail "no net of the tree near ([micron [lindex $point 0]], [micron [lindex $point 1]])"
  }
  return $best
}

# Scan chains in order, traced from scan_in through buffers and inverters.
proc eco_chains {} {
  set chains {}
  set chain 0
  while {[set port [$::block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set flops {}
    set net [$port getNet]
    while {$net ne "NULL"} {
      set next ""
      foreach candidate [eco_tree_nets $net 0] {
        foreach iterm [$candidate getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          }
        }
      }
      foreach candidate [eco_tree_nets $net 1] {
        foreach iterm [$candidate getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq ""} break
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $flops
    incr chain
  }
  return $chains
}

# A spare flop that stands for a new register of the changed RTL, by the
# register's RTL name, so that the equivalence check can pair the two
set stands_for {}
proc eco_stands_for {inst name} {
  lappend ::stands_for [list [$inst getName] $name]
}

# the change itself
source $change_script

# every cell as it was: none added, removed, moved, resized or re-placed
set places_after [cell_places]
set differences 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    puts "removed $name"
    incr differences
  } elseif {[dict get $places_after $name] ne $place} {
    puts "changed $name: $place -> [dict get $places_after $name]"
    incr differences
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    puts "added $name"
    incr differences
  }
}
if {$differences} {
  fail "the change added, removed, moved or resized $differences cells"
}
if {![llength $changed_nets]} {
  fail "the change connects nothing"
}

# do-not-touch again on the spares used and their tie nets
foreach name $used_spares {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $changed_nets {
  if {[string match spare_g*_low $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

puts "changed nets: [llength $changed_nets], spares used: [llength $used_spares]"
if {$dry_run} {
  puts "dry run: every query resolved and every spare was found"
  exit
}

file mkdir $out_dir
set channel [open $out_dir/changed_nets.txt w]
puts $channel [join [lsort $changed_nets] \n]
close $channel
set channel [open $out_dir/spares_used.txt w]
foreach name $used_spares {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  puts $channel "$name [[$inst getMaster] getName] [micron $x] [micron $y]"
}
close $channel
foreach name $changed_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    foreach shape [pin_shapes $iterm] {
      lappend pin_lines "$name kept [string map {" " _} [pin_name $iterm]] [join $shape " "]"
    }
  }
}
set channel [open $out_dir/pins.txt w]
puts $channel [join $pin_lines \n]
close $channel
set channel [open $out_dir/registers.txt w]
foreach pair $stands_for {
  puts $channel [join $pair " "]
}
close $channel
write_def $out_dir/7_change.def
