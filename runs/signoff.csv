name,figure,value
atu_port,bench_cycles,11306
atu_port,bench_port_translations_per_cycle,0.999
atu_port,cell_area_um2,5763.58
atu_port,core_area_um2,15819
atu_port,die_area_um2,16367.4
atu_port,excepted_endpoints,3108
atu_port,exceptions,16
atu_port,hold_slack_ns,0.012789
atu_port,max_delays_ns,6
atu_port,period_ns,1
atu_port,power_mw,35.9846
atu_port,setup_slack_ns,0.048255
atu_port,synth_cells,26239
atu_port,timed_endpoints,36060
atu_port,wire_length_um,256013
atu_slice,bench_cycles,9787
atu_slice,bench_translations_per_cycle,3.992
atu_slice,bench_translations_per_cycle_overflow,2.698
atu_slice,cell_area_um2,9024.28
atu_slice,core_area_um2,154438
atu_slice,die_area_um2,156245
atu_slice,excepted_endpoints,3704
atu_slice,exceptions,16
atu_slice,hold_slack_ns,0.008751
atu_slice,max_delays_ns,6
atu_slice,period_ns,1
atu_slice,power_mw,290.434
atu_slice,setup_slack_ns,0.043738
atu_slice,synth_cells,43471
atu_slice,timed_endpoints,40286
atu_slice,wire_length_um,675900
