# Floorplan: outline, scan swap, RAMs, rows and taps, power grid, pins

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_kit
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# cell and macro area of the netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set tap_master [$db findMaster $tap_cell]
set site_width [expr {[[$tap_master getSite] getWidth] / double($dbu)}]
set tap_share [expr {[$tap_master getWidth] / double($dbu) / $tap_distance}]

# spare cells
set spare_area 0.0
foreach cell $spare_group {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set spare_groups [expr {[tcl::mathop::* {*}$spare_grid_east] + [tcl::mathop::* {*}$spare_grid_band] \
  + 2 * [tcl::mathop::* {*}$spare_grid_channel]}]
set spare_area [expr {$spare_area * $spare_groups}]

# Outline: macros, cells with scan flops and the measured growth for the clock
# tree and repair, spare cells, and taps (one per tap distance along each row)
# at the target utilization, core = (macros + (cells + scan) * 1.07 + spares)
# / (0.54 - taps), in a rectangle exactly 1.5 times as tall as it is wide.
set core_area [expr {($macro_area + ($cell_area + $scan_growth) * (1 + $layout_growth) + $spare_area) / ($target_utilization - $tap_share)}]
# The height is a whole number of rows and of M4 tracks (2.16 um), so that the
# north RAMs end at the core's edge with their pins on tracks. It is rounded
# down, so that the utilization lands at the target or just above it. The
# width is then not a whole number of sites, and the rows end short of the
# east edge by less than one site.
set height [expr {floor(sqrt($core_area * $aspect_ratio) / 2.16) * 2.16}]
set ram_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
if {$height < 2 * $ram_height + $middle_band} {
  puts "outline: set by the middle band, not by the utilization"
  set height [expr {ceil((2 * $ram_height + $middle_band) / 2.16) * 2.16}]
}
set width [format %.3f [expr {$height / $aspect_ratio}]]
set height [format %.3f $height]
# A grade that must keep another grade's outline names it in die_size.
if {[llength $die_size] == 2} {
  puts [format "outline: %.3f x %.3f um from the utilization, kept at the die_size setting" $width $height]
  lassign $die_size width height
}
puts [format "outline: cells %.0f um2, scan %.0f, spares %.0f, macros %.0f, core %.0f um2, %.3f x %.3f um" \
  $cell_area $scan_growth $spare_area $macro_area $core_area $width $height]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
source $platform/openRoad/make_tracks.tcl

source flow/scan_swap.tcl

# RAMs
proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc find_ram {bank kind} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "u_bank_${bank}\[./\]u_${kind}_ram\[./\]u_ram\$" [$inst getName]]} {
      return $inst
    }
  }
  fail "no $kind RAM in bank $bank"
}

set position_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($dbu)}]
set position_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set bucket_width [expr {[[$db findMaster fakeram7_256x32] getWidth] / double($dbu)}]
set bucket_height [expr {[[$db findMaster fakeram7_256x32] getHeight] / double($dbu)}]

set x_position_west 0.0
set x_bucket_west [snap [expr {$position_width + $channel_width}] $site_width]
set x_bucket_east [snap [expr {$x_bucket_west + $bucket_width + 2 * $macro_halo}] $site_width]
set x_position_east [snap [expr {$x_bucket_east + $bucket_width + $channel_width}] $site_width]
set bank_block_east [expr {$x_position_east + $position_width}]

# Pins lie on the west edge of each RAM. The north block holds banks 0 and 1
# and the south block banks 2 and 3, mirrored about x.
set north_position [expr {$height - $position_height}]
set north_bucket [expr {$height - $bucket_height}]
set placements [list \
  0 position $x_position_west $north_position MY \
  0 bucket $x_bucket_west $north_bucket R0 \
  1 bucket $x_bucket_east $north_bucket MY \
  1 position $x_position_east $north_position R0 \
  2 position $x_position_west 0 R180 \
  2 bucket $x_bucket_west 0 MX \
  3 bucket $x_bucket_east 0 R180 \
  3 position $x_position_east 0 MX]
set halo [expr {round($macro_halo * $dbu)}]
foreach {bank kind x y orientation} $placements {
  set ram [find_ram $bank $kind]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orientation
  $ram setPlacementStatus FIRM
  odb::dbBox_create $ram $halo $halo $halo $halo
}
check_macros

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Edge rows
# A cell's wells and implants reach up to 22 nm beyond its row, so nothing is
# placed in the rows on the north and south edges, and the grid leaves out the
# rails on the die edge. The rows stay, so the core does not change.
set die [$block getDieArea]
set row_height [[$tap_master getSite] getHeight]
set edge_rows [list [$die yMin] [expr {[$die yMin] + $row_height}] [expr {[$die yMax] - $row_height}] [$die yMax]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [lindex $edge_rows 1] || [$box yMax] > [lindex $edge_rows 2]} {
    if {[[$inst getMaster] isBlock]} continue
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      fail "[$inst getName] lies in an edge row"
    }
    odb::dbInst_destroy $inst
  }
}
foreach {y0 y1} $edge_rows {
  odb::dbBlockage_create $block [$die xMin] $y0 [$die xMax] $y1
}

source flow/pdn.tcl

source flow/spares.tcl

# West and east pins are mirror pairs at one height, spread over the band
# between the bank blocks.
set west_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(ev|mg)_in_} $name]} continue
  set name
}]]
set band_bottom [expr {$position_height + $side_pin_margin}]
set band_top [expr {$height - $position_height - $side_pin_margin}]
set track 0.048
set step [expr {floor(($band_top - $band_bottom) / ([llength $west_ports] - 1) / $track) * $track}]
if {$step < 2 * $track} {
  fail "the middle band is too narrow for [llength $west_ports] pin pairs"
}
set first [expr {($band_bottom + $band_top - $step * ([llength $west_ports] - 1)) / 2}]
set first [expr {[snap [expr {$first - 0.012}] $track] + 0.012}]
set y [expr {$first + $step * ([llength $west_ports] - 1)}]
foreach west $west_ports {
  set east [string map {_in_ _out_} $west]
  place_pin -pin_name $west -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $side_pin_layer -location [list $width $y] -force_to_die_boundary
  set y [expr {$y - $step}]
}

# South pins below the east logic, clock in the middle, clear of the M5 straps
# whose via stacks land on M3 at the bottom rail.
set south_west {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en rst_n}
set south_east {inst_id[0] inst_id[1] inst_id[2] inst_id[3] inst_id[4] inst_id[5] \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set clock_x [snap [expr {($bank_block_east + $width) / 2}] 0.036]
set south_pins [list clk $clock_x]
set x $clock_x
foreach name [lreverse $south_west] {
  set x [expr {$x - $south_pin_pitch}]
  lappend south_pins $name $x
}
set x $clock_x
foreach name $south_east {
  set x [expr {$x + $south_pin_pitch}]
  lappend south_pins $name $x
}
set strap_span [expr {2 * $strap_width(M5) + 0.072}]
foreach {name x} $south_pins {
  set phase [expr {fmod($x - $strap_offset(M5), $strap_pitch(M5))}]
  if {$phase < $strap_span + 0.2} {
    set x [expr {$x + $strap_span + 0.2 - $phase}]
  } elseif {$phase > $strap_pitch(M5) - 0.2} {
    set x [expr {$x + $strap_pitch(M5) - $phase + $strap_span + 0.2}]
  }
  set x [expr {[snap [expr {$x - 0.009}] 0.036] + 0.009}]
  if {$x < $bank_block_east + $macro_halo || $x > $width - 1.0} {
    fail "south pin $name at x $x falls outside the east logic"
  }
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fail "port [$bterm getName] has no pin"
  }
}

source flow/port_registers.tcl

check_supplies
check_endpoints

set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: die %.3f x %.3f um, utilization now %.1f%%" $width $height [expr {100 * $placed_area / $core_um2}]]

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
