# Routing of a metal-only change: only the changed nets are routed, on the
# layers that a change may use. This runs in a scratch copy of the layout.
# Every other net is made special with its shapes as special wires, because
# the router otherwise also reroutes neighbours and clock nets (their FIXED
# wire type and do-not-touch are not honoured). A changed net keeps the wires
# that still lead to its pins (scripts/eco_def.py trim cut back the rest), and
# the router adds what its new pins need. The changed nets' wiring is then
# spliced into the changed DEF by scripts/eco_def.py splice.

source flow/settings.tcl
source flow/common.tcl
source flow/eco_settings.tcl
set_thread_count $threads

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set out_dir [setting ECO_OUT]
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_def $out_dir/7_trimmed.def
set block [ord::get_db_block]

set channel [open $out_dir/changed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel

# held nets as special wiring
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getName] in $changed} continue
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  $net setWireType FIXED
  incr held
}
puts "eco route: $held nets held, [llength $changed] nets to route"

# changed nets on the change's layers
set_routing_layers -signal $eco_min_layer-$eco_max_layer
set congestion $out_dir/route_congestion.rpt
file delete -force $congestion
if {[catch {global_route -congestion_report_file $congestion -allow_congestion} message]} {
  fail "global route: $message"
}
if {[file exists $congestion] && [file size $congestion] > 0} {
  fail "global route overflows ($congestion)"
}
set drc_report $out_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 \
  -bottom_routing_layer $eco_min_layer -top_routing_layer $eco_max_layer -verbose 1
if {[file size $drc_report] > 0} {
  fail "detailed route leaves DRC errors ($drc_report)"
}

# every changed net with two or more pins has wiring; the comparison with the
# start checks its layers and that it joins all its pins
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    fail "changed net $name was not routed"
  }
}
write_def $out_dir/7_routed_scratch.def
