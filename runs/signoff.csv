name,figure,value
atu_port,bench_cycles,11306
atu_port,bench_port_translations_per_cycle,0.999
atu_port,cell_area_um2,5726.97
atu_port,core_area_um2,15819
atu_port,die_area_um2,16367.4
atu_port,excepted_endpoints,3108
atu_port,exceptions,16
atu_port,hold_slack_ns,0.012538
atu_port,max_delays_ns,6
atu_port,period_ns,1
atu_port,power_mw,35.934
atu_port,setup_slack_ns,0.057643
atu_port,synth_cells,26244
atu_port,timed_endpoints,36060
atu_port,wire_length_um,258571
atu_port_1100,bench_cycles,11925
atu_port_1100,bench_port_translations_per_cycle,0.999
atu_port_1100,cell_area_um2,5767.72
atu_port_1100,core_area_um2,15819
atu_port_1100,die_area_um2,16367.4
atu_port_1100,excepted_endpoints,3172
atu_port_1100,exceptions,16
atu_port_1100,hold_slack_ns,0.008231
atu_port_1100,max_delays_ns,6.909
atu_port_1100,period_ns,0.909
atu_port_1100,power_mw,38.343
atu_port_1100,setup_slack_ns,0.009749
atu_port_1100,synth_cells,26496
atu_port_1100,timed_endpoints,36124
atu_port_1100,wire_length_um,255450
atu_port_eco1,bench_cycles,11306
atu_port_eco1,bench_port_translations_per_cycle,0.999
atu_port_eco1,cell_area_um2,5738.15
atu_port_eco1,core_area_um2,15819
atu_port_eco1,die_area_um2,16367.4
atu_port_eco1,excepted_endpoints,3172
atu_port_eco1,exceptions,16
atu_port_eco1,hold_slack_ns,0.012526
atu_port_eco1,max_delays_ns,6
atu_port_eco1,period_ns,1
atu_port_eco1,power_mw,35.9598
atu_port_eco1,setup_slack_ns,0.057369
atu_port_eco1,synth_cells,26344
atu_port_eco1,timed_endpoints,36124
atu_port_eco1,wire_length_um,260805
atu_port_r13,bench_cycles,11306
atu_port_r13,bench_port_translations_per_cycle,0.999
atu_port_r13,cell_area_um2,5751.59
atu_port_r13,core_area_um2,15819
atu_port_r13,die_area_um2,16367.4
atu_port_r13,excepted_endpoints,3166
atu_port_r13,exceptions,16
atu_port_r13,hold_slack_ns,0.012115
atu_port_r13,max_delays_ns,6
atu_port_r13,period_ns,1
atu_port_r13,power_mw,35.9773
atu_port_r13,setup_slack_ns,0.033905
atu_port_r13,synth_cells,26322
atu_port_r13,timed_endpoints,36129
atu_port_r13,wire_length_um,262099
atu_slice,bench_cycles,9787
atu_slice,bench_translations_per_cycle,3.992
atu_slice,bench_translations_per_cycle_overflow,2.698
atu_slice,cell_area_um2,8934.58
atu_slice,core_area_um2,154438
atu_slice,die_area_um2,156245
atu_slice,excepted_endpoints,3704
atu_slice,exceptions,16
atu_slice,hold_slack_ns,0.009761
atu_slice,max_delays_ns,6
atu_slice,period_ns,1
atu_slice,power_mw,289.877
atu_slice,setup_slack_ns,0.056744
atu_slice,synth_cells,43653
atu_slice,timed_endpoints,40286
atu_slice,wire_length_um,669953
atu_slice_eco1,bench_cycles,9787
atu_slice_eco1,bench_translations_per_cycle,3.992
atu_slice_eco1,bench_translations_per_cycle_overflow,2.698
atu_slice_eco1,cell_area_um2,8934.58
atu_slice_eco1,core_area_um2,154438
atu_slice_eco1,die_area_um2,156245
atu_slice_eco1,excepted_endpoints,3704
atu_slice_eco1,exceptions,16
atu_slice_eco1,hold_slack_ns,0.009761
atu_slice_eco1,max_delays_ns,6
atu_slice_eco1,period_ns,1
atu_slice_eco1,power_mw,289.98
atu_slice_eco1,setup_slack_ns,0.056744
atu_slice_eco1,synth_cells,43653
atu_slice_eco1,timed_endpoints,40286
atu_slice_eco1,wire_length_um,669953
atu_slice_r13,bench_cycles,9787
atu_slice_r13,bench_translations_per_cycle,3.992
atu_slice_r13,bench_translations_per_cycle_overflow,2.698
atu_slice_r13,cell_area_um2,8858.05
atu_slice_r13,core_area_um2,154438
atu_slice_r13,die_area_um2,156245
atu_slice_r13,excepted_endpoints,3696
atu_slice_r13,exceptions,16
atu_slice_r13,hold_slack_ns,0.01008
atu_slice_r13,max_delays_ns,6
atu_slice_r13,period_ns,1
atu_slice_r13,power_mw,290.182
atu_slice_r13,setup_slack_ns,0.045872
atu_slice_r13,synth_cells,43610
atu_slice_r13,timed_endpoints,40290
atu_slice_r13,wire_length_um,670423
