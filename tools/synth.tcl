# Synthesis of the mapper slice: gatesyn tools/synth.tcl OUTPUT_DIR THREADS [RTL files]

lassign $argv output_dir threads
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $output_dir

set_thread_count $threads

# slow corner libraries, RAM views last
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Flops map to DFFHQN, whose scan twin SDFH keeps the polarity. DFFHQx4 has no
# scan twin. Clock gates come only from the clock_gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}

# registers as written, so that sign-off's RTL checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT counts 4% above its area, which keeps it near a tenth of the cells
# against the leakage limit of 32%.
set_layout_estimate -figures {leak_price 0.04}

read_rtl -top mapper_slice {*}$sources
# the grade's functional constraints, from the Makefile (SDC_FILE)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $output_dir/stages

write_netlist $output_dir/1_synth.v
report_results > $output_dir/synth_results.txt
report_cell_usage > $output_dir/synth_cells.txt
report_estimate -path_count 4 > $output_dir/synth_estimate.txt
report_checks -path_count 10 > $output_dir/synth_checks.txt
