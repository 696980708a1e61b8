# Clock insertion delay, skew and port register offsets of a layout (DEF_FILE)
# at the slow corner; exits 1 on any miss.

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
lappend lines [format "%-28s %8.1f" mean_register_arrival $mean]
lappend lines [format "%-28s %8.1f" earliest_arrival $earliest]
lappend lines [format "%-28s %8.1f" mean_port_register_arrival $port_mean]
lappend lines [format "%-28s %8.1f to %.1f" ram_arrival $ram_low $ram_high]
lappend lines "registers [dict size $arrivals], port registers [dict size $port_registers], RAMs [dict size $ram_arrivals]"
lappend lines "worst port register $worst_port at [format %.1f [dict get $arrivals $worst_port]]"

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
lappend lines [expr {[llength $misses] ? "FAIL: [join $misses {; }]" : "pass"}]

puts [join $lines \n]
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}
exit [expr {[llength $misses] > 0}]
