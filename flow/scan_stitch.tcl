# Scan stitching by location, after the first global placement. The flops are
# cut into vertical stripes of equal count, one a chain, and each chain runs up
# the west half of its stripe and back down the east half, so that it starts
# and ends near the south edge. Each SDFH passes QN to the next SI, so the data
# inverts at every stage; shift only moves bits, and the scan test accounts for
# the inversion. Spare flops stay out of the chains.

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  fail "only $count scan flops"
}

set flops [lsort -integer -index 1 $flops]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set stripe [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set half [expr {($length + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set order [lmap entry [concat $up $down] { lindex $entry 0 }]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low: the tie and its buffers go, and the last QN
  # takes the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
    set next NULL
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        fail "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
  if {[llength [$previous getBTerms]]} {
    # The last QN already drives a port, so scan_out gets a buffer of its own.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    lassign [center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $previous
  }
  $port connect $previous
  puts "scan chain $chain: $length flops"
}
