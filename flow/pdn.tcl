# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing 0.072 -pitch $strap_pitch(M5) -offset $strap_offset(M5)
add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -spacing 0.096 -pitch $strap_pitch(M6) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width(M7) -spacing 0.128 -pitch $strap_pitch(M7) -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 break the V6 cut spacing (45 nm).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# RAMs: their M4 supply bars join M5 straps laid over each macro
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid rams -layer M5 -width $strap_width(M5) -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# Edge rails
# The rails on the north and south die edges are centred on the edge, and the
# via stacks on them and the straps that pdngen stretches to meet them reach
# up to 23 nm beyond it. The edge rows hold no cells, so those rails and their
# vias are removed, and every strap is cut back to the die.
set die [$block getDieArea]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} continue
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        odb::dbSBox_create $swire [$box getTechLayer] \
          [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
          [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}] STRIPE
      }
      odb::dbSBox_destroy $box
    }
  }
}

# pdngen also puts into the supply pins the ends of the rails and of the M5
# and M6 straps at the die edge. Only the M7 straps are to be the block's pins.
foreach net {VDD VSS} {
  set bterm [lindex [[[ord::get_db_block] findNet $net] getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    set straps {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $top_supply_layer} {
        lappend straps [list [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
          [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
      }
    }
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $pin {*}$strap
    }
    $pin setPlacementStatus FIRM
  }
}
