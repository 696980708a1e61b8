name,figure,value
mapper_slice,bench_events_per_kcycle,1000
mapper_slice,cell_area_um2,9328.87
mapper_slice,core_area_um2,29868.5
mapper_slice,die_area_um2,29872.3
mapper_slice,excepted_endpoints,0
mapper_slice,exceptions,2
mapper_slice,hold_slack_ns,0.012387
mapper_slice,period_ns,1.111
mapper_slice,power_mw,46.301
mapper_slice,setup_slack_ns,0.061943
mapper_slice,synth_cells,50944
mapper_slice,timed_endpoints,47748
mapper_slice,wire_length_um,452997
mapper_slice-eco-enable_stage,bench_events_per_kcycle,1000
mapper_slice-eco-enable_stage,cell_area_um2,9360.02
mapper_slice-eco-enable_stage,core_area_um2,29868.5
mapper_slice-eco-enable_stage,die_area_um2,29872.3
mapper_slice-eco-enable_stage,excepted_endpoints,0
mapper_slice-eco-enable_stage,exceptions,2
mapper_slice-eco-enable_stage,hold_slack_ns,0.012744
mapper_slice-eco-enable_stage,period_ns,1.111
mapper_slice-eco-enable_stage,power_mw,45.9382
mapper_slice-eco-enable_stage,setup_slack_ns,0.075691
mapper_slice-eco-enable_stage,synth_cells,50467
mapper_slice-eco-enable_stage,timed_endpoints,47752
mapper_slice-eco-enable_stage,wire_length_um,467497
mapper_slice-eco-strand_sense,bench_events_per_kcycle,1000
mapper_slice-eco-strand_sense,cell_area_um2,9360.02
mapper_slice-eco-strand_sense,core_area_um2,29868.5
mapper_slice-eco-strand_sense,die_area_um2,29872.3
mapper_slice-eco-strand_sense,excepted_endpoints,0
mapper_slice-eco-strand_sense,exceptions,2
mapper_slice-eco-strand_sense,hold_slack_ns,0.012744
mapper_slice-eco-strand_sense,period_ns,1.111
mapper_slice-eco-strand_sense,power_mw,45.938
mapper_slice-eco-strand_sense,setup_slack_ns,0.075691
mapper_slice-eco-strand_sense,synth_cells,51096
mapper_slice-eco-strand_sense,timed_endpoints,47748
mapper_slice-eco-strand_sense,wire_length_um,467380
mapper_slice_1ghz,bench_events_per_kcycle,1000
mapper_slice_1ghz,cell_area_um2,9567.09
mapper_slice_1ghz,core_area_um2,29868.5
mapper_slice_1ghz,die_area_um2,29872.3
mapper_slice_1ghz,excepted_endpoints,0
mapper_slice_1ghz,exceptions,2
mapper_slice_1ghz,hold_slack_ns,0.012806
mapper_slice_1ghz,period_ns,1
mapper_slice_1ghz,power_mw,51.5595
mapper_slice_1ghz,setup_slack_ns,0.054335
mapper_slice_1ghz,synth_cells,51944
mapper_slice_1ghz,timed_endpoints,47748
mapper_slice_1ghz,wire_length_um,472307
