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
