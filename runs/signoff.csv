name,figure,value
vpa_tile,bench_conv3x3_cycles,662
vpa_tile,bench_drain_words_per_cycle,1
vpa_tile,bench_load_words_per_cycle,1
vpa_tile,bench_strip32_cycles,330
vpa_tile,bench_strip64_cycles,1051
vpa_tile,cell_area_um2,212005
vpa_tile,core_area_um2,361456
vpa_tile,die_area_um2,373086
vpa_tile,excepted_endpoints,0
vpa_tile,exceptions,2
vpa_tile,hold_slack_ns,0.081228
vpa_tile,period_ns,7.5
vpa_tile,power_mw,5.47042
vpa_tile,setup_slack_ns,0.528558
vpa_tile,synth_cells,12653
vpa_tile,timed_endpoints,8696
vpa_tile,wire_length_um,697220
vpa_top,bench_conv3x3_cycles,662
vpa_top,bench_drain_words_per_cycle,1
vpa_top,bench_load_words_per_cycle,1
vpa_top,bench_strip32_cycles,330
vpa_top,bench_strip64_cycles,1051
vpa_top,cell_area_um2,675675
vpa_top,core_area_um2,4.99064e+06
vpa_top,die_area_um2,5.0673e+06
vpa_top,excepted_endpoints,1482
vpa_top,exceptions,10
vpa_top,hold_slack_ns,0.075741
vpa_top,max_delays_ns,12.5
vpa_top,period_ns,7.5
vpa_top,power_mw,57.1419
vpa_top,setup_slack_ns,0.645351
vpa_top,synth_cells,15418
vpa_top,timed_endpoints,37831
vpa_top,wire_length_um,3.83577e+06
