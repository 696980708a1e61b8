# Mapper slice, 1 GHz grade, functional mode (ps, fF)
#
# The 900 MHz constraints with a 1000 ps clock. Port delays are shares of the
# period, as the grade's targets give them: 65% outside on the event stream
# and the merge link, whose wires cross the channel unregistered, so that
# 320 ps remain inside at each end; 45% on reset, straps and scan.

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# The scan enable is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAMs have only a typical view, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# event stream: 65% of 1000 ps
set_input_delay {*}$outside -max 650 [get_ports ev_in_*]
set_input_delay {*}$outside -min 0 [get_ports ev_in_*]
set_output_delay {*}$outside -max 650 [get_ports ev_out_*]
set_output_delay {*}$outside -min 0 [get_ports ev_out_*]

# merge link: 65% of 1000 ps
set merge_inputs [get_ports -filter "direction == input" mg_*]
set merge_outputs [get_ports -filter "direction == output" mg_*]
set_input_delay {*}$outside -max 650 $merge_inputs
set_input_delay {*}$outside -min 0 $merge_inputs
set_output_delay {*}$outside -max 650 $merge_outputs
set_output_delay {*}$outside -min 0 $merge_outputs

# reset, straps and scan: 45% of 1000 ps
set south_inputs [get_ports {rst_n inst_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 450 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
