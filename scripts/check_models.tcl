# Liberty model of one corner against flat timing of the final layout

source flow/settings.tcl

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts stderr "CHECK MODELS ERROR: $message"
  exit 1
}

set step [setting CHECK_STEP]
set corner [setting MODEL_CORNER]
if {$step ni {flat model} || $corner ni {SS TT FF}} {
  fail "give CHECK_STEP=flat or model and MODEL_CORNER=SS, TT or FF"
}
set view_sdc [setting VIEW_SDC constraints/views.sdc]
set flat_table [setting FLAT_TABLE]
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting THREADS 4]
}

# Both sides are read with the view constraints, uncertainty taken out and
# clock reconvergence credit turned off. The model holds neither: the chip
# adds its own uncertainty, and its clock shares no path with the registers
# that the port budgets refer to.
proc constrain {} {
  set ::clock_tree_built 1
  read_sdc $::view_sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  sta::set_crpr_enabled 0
}

# worst path: slack, arrivals at its start and end, and its endpoint
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  list [get_property $end slack] [get_property [lindex $points 0] arrival] \
    [get_property [lindex $points end] arrival] [get_property $end endpoint]
}

# Each arc as the model means it, in ps from the clock edge at clk: an
# input's setup and hold times, and an output's delay.
proc port_arcs {period} {
  set arcs {}
  set clock_ports [lmap pin [get_property [get_clocks clk] sources] { get_full_name $pin }]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    dict set arcs $name direction $direction
    if {$name in $clock_ports} continue
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set setup [worst max -${edge}_from $port]
        set hold [worst min -${edge}_from $port]
        foreach result [list $setup $hold] {
          if {[llength $result] && [[lindex $result 3] is_top_level_port]} {
            fail "$name reaches output [get_full_name [lindex $result 3]] through logic, which the check does not time"
          }
        }
        if {[llength $setup]} {
          lassign $setup slack start
          dict set arcs $name setup_$edge [expr {$period - ($start + $slack)}]
        }
        if {[llength $hold]} {
          lassign $hold slack start
          dict set arcs $name hold_$edge [expr {$start - $slack}]
        }
      } else {
        foreach side {max min} {
          set delay [worst $side -from [all_clocks] -${edge}_to $port]
          if {[llength $delay]} {
            dict set arcs $name ${side}_$edge [lindex $delay 2]
          }
        }
      }
    }
  }
  return $arcs
}

# flat layout
if {$step eq "flat"} {
  set def_file [setting DEF_FILE $build_dir/6_final.def]
  set spef_file [setting SPEF_FILE $build_dir/handoff/$design.spef]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
  }
  foreach library $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $library]
  }
  read_def $def_file
  read_spef $spef_file
  constrain
  set period [get_property [get_clocks clk] period]
  set arcs [port_arcs $period]
  set channel [open $flat_table.new w]
  puts $channel [list corner $corner layout $def_file parasitics $spef_file period $period]
  puts $channel $arcs
  close $channel
  file rename -force $flat_table.new $flat_table
  exit
}

# model in a chip-level wrapper
set model_file [setting MODEL_FILE]
set report_file [setting REPORT_FILE]
if {![file exists $flat_table]} {
  fail "no flat timing table $flat_table: run the flat step first"
}
set channel [open $flat_table]
set flat_header [gets $channel]
set flat [read $channel]
close $channel
if {[dict get $flat_header corner] ne $corner} {
  fail "$flat_table holds corner [dict get $flat_header corner], not $corner"
}

# The model goes first, since the first library sets the time unit of the
# constraints. The RAMs' views only serve the derates that name them.
read_liberty $model_file
foreach ram $ram_masters {
  read_liberty $platform/lib/NLDM/$ram.lib
}
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
  fail "$model_file holds no single cell $design"
}
set buses {}
set bits {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  set name [get_name $pin]
  if {[$pin is_bus]} continue
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    dict lappend buses $bus $index
    dict set bits $bus [get_property $pin direction]
  } else {
    dict set bits $name [get_property $pin direction]
  }
}
set wrapper [file rootname $report_file].v
set declarations {}
set connections {}
dict for {name direction} $bits {
  set range ""
  if {[dict exists $buses $name]} {
    set indices [lsort -integer [dict get $buses $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [dict keys $bits] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_$design (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper
constrain
set period [get_property [get_clocks clk] period]
if {$period != [dict get $flat_header period]} {
  fail "period $period in the model's time unit, [dict get $flat_header period] in the layout's"
}
set model [port_arcs $period]

# comparison
set rows {}
set failures {}
dict for {port flat_arcs} $flat {
  if {![dict exists $model $port]} {
    lappend failures "$port: missing from the model"
    continue
  }
  if {[dict get $model $port direction] ne [dict get $flat_arcs direction]} {
    lappend failures "$port: [dict get $model $port direction] in the model, [dict get $flat_arcs direction] in the layout"
  }
}
dict for {port model_arcs} $model {
  if {![dict exists $flat $port]} {
    lappend failures "$port: in the model but not in the layout"
    continue
  }
  set flat_arcs [dict get $flat $port]
  foreach arc [lsort -unique [concat [dict keys $model_arcs] [dict keys $flat_arcs]]] {
    if {$arc eq "direction"} continue
    if {![dict exists $model_arcs $arc]} {
      lappend failures "$port $arc: no arc in the model"
      continue
    }
    if {![dict exists $flat_arcs $arc]} {
      lappend failures "$port $arc: arc in the model, no path in the layout"
      continue
    }
    set model_value [dict get $model_arcs $arc]
    set flat_value [dict get $flat_arcs $arc]
    set difference [expr {$model_value - $flat_value}]
    set limit [expr {max(10.0, 0.03 * abs($flat_value))}]
    lappend rows [list $port $arc $model_value $flat_value $difference $limit]
    if {abs($difference) > $limit} {
      lappend failures [format "%s %s: model %.1f ps, flat %.1f ps, %+.1f ps against %.1f" \
        $port $arc $model_value $flat_value $difference $limit]
    }
  }
}
if {![llength $rows]} {
  fail "no arc compared"
}

set header [format "%-20s %-10s %9s %9s %9s %7s" port arc model flat difference limit]
set lines [list "$model_file against $flat_header" $header]
foreach row $rows {
  lappend lines [format "%-20s %-10s %9.1f %9.1f %+9.1f %7.1f" {*}$row]
}
set ranked [lsort -real -decreasing -index end [lmap row $rows {
  linsert $row end [expr {abs([lindex $row 4]) / [lindex $row 5]}]
}]]
set worst [lindex $ranked 0]
set summary [format "corner %s: %d arcs of %d ports, worst %s %s at %+.1f ps (limit %.1f)" \
  $corner [llength $rows] [dict size $flat] [lindex $worst 0] [lindex $worst 1] [lindex $worst 4] [lindex $worst 5]]
lappend lines {*}$failures $summary [expr {[llength $failures] ? "FAIL" : "PASS"}]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

puts $header
foreach row [lrange $ranked 0 9] {
  puts [format "%-20s %-10s %9.1f %9.1f %+9.1f %7.1f" {*}[lrange $row 0 5]]
}
foreach failure $failures {
  puts "FAIL: $failure"
}
puts $summary
exit [expr {[llength $failures] > 0}]
