# Port registers of the east-west links, fixed next to their pins before
# placement. Each ev_* and mg_* input is registered by the registers that it
# reaches through logic, and each output comes from the registers that reach
# it through logic. Global placement keeps them where they are put here, and
# the placement script frees them again for repair and legalization.

proc link_registers {bterm} {
  set registers {}
  set nets [list [$bterm getNet]]
  set seen {}
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend registers $inst
        continue
      }
      foreach next [$inst getITerms] {
        if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  lsort -unique $registers
}

# Finds a free run of sites for a cell as near to (x, y) as the rows allow,
# nearest rows first, and marks it taken.
proc place_near {inst x y} {
  global rows taken site
  set width [[$inst getMaster] getWidth]
  set order [lsort -real -index 0 [lmap entry $rows {
    set box [[lindex $entry 1] getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}] [lindex $entry 1]
  }]]
  foreach entry [lrange $order 0 40] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set origin [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / $site) * $site}]
    for {set shift 0} {$shift < 200} {incr shift} {
      foreach start [list [expr {$origin + $shift * $site}] [expr {$origin - $shift * $site}]] {
        if {$start < [$box xMin] || $start + $width > [$box xMax]} continue
        if {[free_at [$box yMin] $start [expr {$start + $width}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $start [$box yMin]
          $inst setPlacementStatus FIRM
          lappend taken([$box yMin]) [list $start [expr {$start + $width}]]
          return [expr {abs($start + $width / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        }
      }
    }
  }
  fail "no room for port register [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Pins in order of height, so that neighbouring pins get neighbouring rows.
set link_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ev|mg)_} [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend link_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}
set port_registers {}
set furthest 0
foreach entry [lsort -integer -index 0 $link_pins] {
  lassign $entry y x bterm
  set registers [link_registers $bterm]
  if {[llength $registers] == 0} {
    fail "port [$bterm getName] reaches no register"
  }
  foreach register $registers {
    if {[dict exists $port_registers [$register getName]]} continue
    dict set port_registers [$register getName] 1
    set furthest [expr {max($furthest, [place_near $register $x $y])}]
  }
}
puts [format "port registers: %d fixed beside the link pins, the furthest %.2f um from its pin" \
  [dict size $port_registers] [expr {$furthest / double($dbu)}]]
