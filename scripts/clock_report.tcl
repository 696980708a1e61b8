# Clock insertion delay, skew, port register offsets and the port registers'
# distance from their pins, of a layout (DEF_FILE) at the slow corner; exits 1
# on any miss.

source flow/settings.tcl
source flow/common.tcl
set def_file $::env(DEF_FILE)
set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : ""}]
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 350}]
set max_skew [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 80}]
set max_port_offset [expr {[info exists ::env(MAX_PORT_OFFSET_PS)] ? $::env(MAX_PORT_OFFSET_PS) : 30}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
foreach library $liberty_files {
  read_liberty $library
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer

set block [ord::get_db_block]

# A clock net that still drives most registers directly has no tree.
set clock_net [[$block findBTerm clk] getNet]
set direct [llength [$clock_net getITerms]]
if {$direct > 64} {
  fail "clk drives $direct pins directly: the layout has no clock tree"
}

# Routed layouts are extracted, placed ones estimated.
set routed [expr {[$clock_net getWire] ne "NULL"}]
if {$routed} {
  set spef [file rootname $def_file].clock_report.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Each clock pin's arrival of the rising edge, midway between early and late.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set arrivals {}
set ram_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    fail "no instance for [get_full_name $pin]"
  }
  if {[[$inst getMaster] isBlock]} {
    dict set ram_arrivals [$inst getName] [arrival $pin]
  } else {
    dict set arrivals [$inst getName] [arrival $pin]
  }
}
if {[dict size $arrivals] == 0 || [dict size $ram_arrivals] != 8} {
  fail "[dict size $arrivals] registers and [dict size $ram_arrivals] RAMs found"
}

# Port registers: those that ev_* and mg_* inputs reach through logic, and
# those whose outputs reach ev_* and mg_* outputs.
proc is_register {inst} {
  expr {[dict exists $::arrivals [$inst getName]]}
}
set port_registers {}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ev|mg)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getNet]
  } else {
    lappend outputs [$bterm getNet]
  }
}
set seen {}
while {[llength $inputs]} {
  set net [lindex $inputs end]
  set inputs [lrange $inputs 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] in
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend inputs [$out getNet]
      }
    }
  }
}
set seen {}
while {[llength $outputs]} {
  set net [lindex $outputs end]
  set outputs [lrange $outputs 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] out
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend outputs [$input getNet]
      }
    }
  }
}
if {[dict size $port_registers] == 0} {
  fail "no port register found"
}

# First registers of every signal port
# Inputs follow the loads of each net and outputs its driver, through every
# cell that is not a register, a clock gate or a RAM.
set clock_gate_masters {}
proc is_clock_gate {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::clock_gate_masters $master]} {
    dict set ::clock_gate_masters $master [get_property [lindex [get_lib_cells */$master] 0] is_clock_gate]
  }
  dict get $::clock_gate_masters $master
}

proc first_registers {bterm} {
  set direction [$bterm getIoType]
  set input [expr {$direction eq "INPUT"}]
  set found {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getBTerms] {
      if {[$other getIoType] ne $direction} {
        lappend found port $other
      }
    }
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found register $iterm
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found ram $iterm
      } elseif {[is_clock_gate $inst]} {
        lappend found gate $iterm
      } else {
        foreach next [$inst getITerms] {
          if {($input ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# An input counts from its input delay, so the driving cell's delay into the
# slice's load is inside. An output counts from the register's clock pin,
# without the clock latency.
proc inside_delay {bterm iterm} {
  set port [sta::db_to_sta $bterm]
  set pin [sta::db_to_sta_pin $iterm]
  if {[$bterm getIoType] eq "INPUT"} {
    set command [list report_checks -from $port -to $pin -path_delay max -format full -digits 3]
    set start {([-0-9.]+) [v^] input external delay}
  } else {
    set command [list report_checks -through $pin -to $port -path_delay max -format full -digits 3]
    set start {([-0-9.]+)\s+clock network delay}
  }
  with_output_to_variable text $command
  if {![regexp $start $text -> from] || ![regexp {([-0-9.]+)\s+data arrival time} $text -> to]} {
    return ""
  }
  expr {$to - $from}
}

proc edge_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  lindex [lsort -real -stride 2 -index 1 $gaps] 0
}

set microns [$block getDbUnitsPerMicron]
set excluded {}
set port_rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend excluded "$name (supply)"
    continue
  }
  if {[$bterm getNet] eq $clock_net} {
    lappend excluded "$name (clock, measured above)"
    continue
  }
  lassign [centre [$bterm getBBox]] pin_x pin_y
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set timed [llength [find_timing_paths $side [sta::db_to_sta $bterm]]]
  set row [dict create port $name direction $direction edge [edge_of $pin_x $pin_y] \
    registers 0 gates 0 rams 0 ports 0 distance -1 register "" pin "" delay "" worst "" timed $timed]
  foreach {kind item} [first_registers $bterm] {
    dict incr row ${kind}s
    if {$kind ni {register gate}} continue
    lassign [centre [$item getBBox]] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $microns}]
    set delay [expr {$timed ? [inside_delay $bterm $item] : ""}]
    if {$delay ne "" && ([dict get $row worst] eq "" || $delay > [dict get $row worst])} {
      dict set row worst $delay
    }
    if {$distance > [dict get $row distance]} {
      dict set row distance $distance
      dict set row register [[$item getInst] getName]
      dict set row pin [[$item getMTerm] getName]
      dict set row delay $delay
    }
  }
  lappend port_rows $row
}

# The distance limit holds the event and merge links only. The south ports
# are listed: scan_en reaches every flop, and rst_n, inst_id and the scan
# chain ends are placed with the logic they serve.
set max_port_distance [expr {[info exists ::env(MAX_PORT_REGISTER_UM)] ? $::env(MAX_PORT_REGISTER_UM) : $port_register_reach}]
set link_distance 0
set link_row {}
set far_ports {}
foreach row $port_rows {
  if {![regexp {^(ev|mg)_} [dict get $row port]]} continue
  if {[dict get $row distance] > $link_distance} {
    set link_distance [dict get $row distance]
    set link_row $row
  }
  if {[dict get $row distance] > $max_port_distance} {
    lappend far_ports [dict get $row port]
  }
}
if {![llength $link_row]} {
  fail "no register behind the ev_* and mg_* ports"
}

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

proc notes {row} {
  set notes {}
  if {[dict get $row gates]} {
    lappend notes "[dict get $row gates] clock gates"
  }
  if {[dict get $row rams]} {
    lappend notes "[dict get $row rams] RAM pins"
  }
  if {[dict get $row ports]} {
    lappend notes "[dict get $row ports] ports"
  }
  if {![dict get $row registers] && ![dict get $row gates]} {
    lappend notes "no register"
  } elseif {![dict get $row timed]} {
    lappend notes "no timed path"
  }
  join $notes ", "
}

# one line a bus, west, east, then south
set buses {}
foreach side {west east south north} {
  foreach row [lsort -dictionary -index 1 $port_rows] {
    if {[dict get $row edge] ne $side} continue
    set bus [regsub {\[[0-9]+\]$} [dict get $row port] ""]
    if {![dict exists $buses $bus]} {
      dict set buses $bus [dict merge $row [dict create bits 1 furthest [dict get $row port]]]
      continue
    }
    set entry [dict get $buses $bus]
    dict incr entry bits
    foreach count {registers gates rams ports timed} {
      dict incr entry $count [dict get $row $count]
    }
    if {[dict get $row worst] ne "" && ([dict get $entry worst] eq "" || [dict get $row worst] > [dict get $entry worst])} {
      dict set entry worst [dict get $row worst]
    }
    if {[dict get $row distance] > [dict get $entry distance]} {
      foreach key {distance register pin delay} {
        dict set entry $key [dict get $row $key]
      }
      dict set entry furthest [dict get $row port]
    }
    dict set buses $bus $entry
  }
}

# figures
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set all [concat $values [dict values $ram_arrivals]]
set insertion [tcl::mathfunc::max {*}$all]
set earliest [tcl::mathfunc::min {*}$all]
set skew [expr {$insertion - $earliest}]
set ram_low [tcl::mathfunc::min {*}[dict values $ram_arrivals]]
set ram_high [tcl::mathfunc::max {*}[dict values $ram_arrivals]]
set worst_port ""
set port_offset 0
foreach {name side} $port_registers {
  set offset [expr {abs([dict get $arrivals $name] - $mean)}]
  if {$offset >= $port_offset} {
    set port_offset $offset
    set worst_port $name
  }
}
set port_values [lmap name [dict keys $port_registers] { dict get $arrivals $name }]
set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]

set lines {}
lappend lines "layout $def_file, slow corner, parasitics $parasitics"
lappend lines [format "%-28s %8s %8s" figure ps limit]
lappend lines [format "%-28s %8.1f %8s" insertion_delay $insertion $max_insertion]
lappend lines [format "%-28s %8.1f %8s" skew $skew $max_skew]
lappend lines [format "%-28s %8.1f %8s" port_register_offset $port_offset $max_port_offset]
lappend lines [format "%-28s %8.1f %8s" port_register_distance_um $link_distance $max_port_distance]
lappend lines [format "%-28s %8.1f" mean_register_arrival $mean]
lappend lines [format "%-28s %8.1f" earliest_arrival $earliest]
lappend lines [format "%-28s %8.1f" mean_port_register_arrival $port_mean]
lappend lines [format "%-28s %8.1f to %.1f" ram_arrival $ram_low $ram_high]
lappend lines "registers [dict size $arrivals], port registers [dict size $port_registers], RAMs [dict size $ram_arrivals]"
lappend lines "worst port register $worst_port at [format %.1f [dict get $arrivals $worst_port]]"
lappend lines ""
lappend lines "First registers of the signal ports, slow corner: distance from the pin's centre to the"
lappend lines "register's data pin (inputs) or output pin (outputs), and the delay inside to that register,"
lappend lines "for inputs from the input delay to the register pin and for outputs from the register's"
lappend lines "clock pin to the port without the clock latency. Worst is the longest delay over every"
lappend lines "register of the bus. The distance limit holds ev_* and mg_* only."
lappend lines [format "%-16s %-4s %-6s %5s %6s %9s %9s %9s  %s" bus dir edge bits regs um delay_ps worst_ps furthest]
dict for {bus entry} $buses {
  lappend lines [string trimright [format "%-16s %-4s %-6s %5d %6d %9.1f %9s %9s  %s %s" $bus [dict get $entry direction] [dict get $entry edge] \
    [dict get $entry bits] [dict get $entry registers] [dict get $entry distance] [figure [dict get $entry delay]] [figure [dict get $entry worst]] \
    [dict get $entry furthest] [expr {[notes $entry] eq "" ? "" : "([notes $entry])"}]]]
}
lappend lines "not measured: [join $excluded {, }]"
lappend lines "furthest link port register [dict get $link_row register]/[dict get $link_row pin] [format %.1f $link_distance] um from [dict get $link_row port]"

set misses {}
if {$insertion > $max_insertion} {
  lappend misses "insertion delay [format %.1f $insertion] ps over $max_insertion"
}
if {$skew > $max_skew} {
  lappend misses "skew [format %.1f $skew] ps over $max_skew"
}
if {$port_offset > $max_port_offset} {
  lappend misses "port register $worst_port [format %.1f $port_offset] ps from the mean, over $max_port_offset"
}
if {[llength $far_ports]} {
  lappend misses "port register [dict get $link_row register] [format %.1f $link_distance] um from its pin [dict get $link_row port], over $max_port_distance um (ports over: [llength $far_ports])"
}
lappend lines [expr {[llength $misses] ? "FAIL: [join $misses {; }]" : "pass"}]

puts [join $lines \n]
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel

  set channel [open [file rootname $report_file]_ports.txt w]
  puts $channel "First registers of every signal port of $def_file at the slow corner, parasitics $parasitics"
  puts $channel "not measured: [join $excluded {, }]"
  puts $channel [format "%-18s %-4s %-6s %6s %9s %9s %9s  %s" port dir edge regs um delay_ps worst_ps "furthest register"]
  foreach row [lsort -dictionary -index 1 $port_rows] {
    puts $channel [string trimright [format "%-18s %-4s %-6s %6d %9s %9s %9s  %s %s" [dict get $row port] [dict get $row direction] [dict get $row edge] \
      [dict get $row registers] [expr {[dict get $row distance] < 0 ? "-" : [format %.1f [dict get $row distance]]}] \
      [figure [dict get $row delay]] [figure [dict get $row worst]] \
      [expr {[dict get $row register] eq "" ? "" : "[dict get $row register]/[dict get $row pin]"}] \
      [expr {[notes $row] eq "" ? "" : "([notes $row])"}]]]
  }
  close $channel
}
exit [expr {[llength $misses] > 0}]
