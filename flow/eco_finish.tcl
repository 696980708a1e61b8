# Netlist of a metal-only change's layout

source flow/settings.tcl
source flow/common.tcl

set out_dir $::env(ECO_OUT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_def $out_dir/8_eco.def

set physical_cells [list $tap_cell]
foreach flavour {R L SL} {
  lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_cells $out_dir/8_eco.v
