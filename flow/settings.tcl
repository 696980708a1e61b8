# Layout settings of the mapper slice, by stage

set design mapper_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# kit views, slow corner
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set ram_masters {fakeram7_256x32 fakeram_256x128}
set ram_lefs [lmap ram $ram_masters { string cat $platform/lef/$ram.lef }]
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach ram $ram_masters {
  lappend liberty_files $platform/lib/NLDM/$ram.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDFL*_ASAP7* ICG*_ASAP7*}

# floorplan
set site asap7sc7p5t
set target_utilization 0.54
# width and height of the die in um; empty to size it from the utilization
set die_size {}
# The clock tree, hold buffers and repair added 7.2% to the scan netlist's
# cell area in the first routed run (8,517 to 9,133 um2).
set layout_growth 0.07
set aspect_ratio 1.5
# A halo of 2.16 um is a whole number of rows and of sites.
set macro_halo 2.16
set channel_width 13.0
set middle_band 20.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set side_pin_layer M4
set south_pin_layer M3
set side_pin_margin 2.0
set south_pin_pitch 1.44

# spare cells for metal-only ECOs, one group for each cell of a grid over the
# east logic, the middle band and the channels north and south of it between
# the RAMs; no register lies further than the reach (um, x plus y) from the
# centre of a group
set spare_group {TIELOx1 INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AO22x1 SDFHx1 SDFHx1}
set spare_flavour R
set spare_grid_east {3 6}
set spare_grid_band {3 2}
set spare_grid_channel {2 3}
set spare_reach 30.0

# power grid
set top_supply_layer M7
set strap_width(M5) 0.12
set strap_pitch(M5) 5.4
set strap_offset(M5) 0.3
set strap_width(M6) 0.288
set strap_pitch(M6) 5.4
set strap_width(M7) 0.544
set strap_pitch(M7) 10.8

# placement and routing
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5
set place_density 0.60
set max_fanout 24
# The link port registers are fixed beside their pins before placement, and
# must stay within this distance (um, x plus y) of them.
set port_register_reach 10.0
# Setup is repaired to a margin from the clock tree on. Repaired to zero, the
# credit counter's input (three full adders) kept 19 ps with the link
# registers at their pins, against 36 ps in release 1.0.
set setup_margin 45
set scan_chains 8

# the limits that the floorplan check reads its outline goal from
set limits_file signoff/mapper_slice.limits.toml

# A speed grade (make GRADE=NAME) changes some of the settings above in a file
# of its own, flow/settings_NAME.tcl.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(GRADE).tcl]
}
