name,figure,value
vpa_tile,bench_conv3x3_cycles,662
vpa_tile,bench_drain_words_per_cycle,1
vpa_tile,bench_idle_from_ns,196871
vpa_tile,bench_idle_to_ns,204364
vpa_tile,bench_load_words_per_cycle,1
vpa_tile,bench_strip32_cycles,330
vpa_tile,bench_strip64_cycles,1051
vpa_tile,bench_window_from_ns,67518.2
vpa_tile,bench_window_to_ns,91567.5
vpa_tile,cell_area_um2,224824
vpa_tile,core_area_um2,361456
vpa_tile,die_area_um2,373086
vpa_tile,excepted_endpoints,0
vpa_tile,exceptions,2
vpa_tile,hold_slack_ns,0.076696
vpa_tile,period_ns,7.5
vpa_tile,power_mw,5.66899
vpa_tile,setup_slack_ns,0.857694
vpa_tile,synth_cells,12609
vpa_tile,timed_endpoints,9720
vpa_tile,wire_length_um,708707
vpa_tile.150,bench_conv3x3_cycles,662
vpa_tile.150,bench_drain_words_per_cycle,1
vpa_tile.150,bench_idle_from_ns,196871
vpa_tile.150,bench_idle_to_ns,204364
vpa_tile.150,bench_load_words_per_cycle,1
vpa_tile.150,bench_strip32_cycles,330
vpa_tile.150,bench_strip64_cycles,1051
vpa_tile.150,bench_window_from_ns,67518.2
vpa_tile.150,bench_window_to_ns,91567.5
vpa_tile.150,cell_area_um2,224824
vpa_tile.150,core_area_um2,361456
vpa_tile.150,die_area_um2,373086
vpa_tile.150,excepted_endpoints,0
vpa_tile.150,exceptions,2
vpa_tile.150,hold_slack_ns,0.076696
vpa_tile.150,period_ns,6.666
vpa_tile.150,power_mw,6.38057
vpa_tile.150,setup_slack_ns,0.416792
vpa_tile.150,synth_cells,12609
vpa_tile.150,timed_endpoints,9720
vpa_tile.150,wire_length_um,708707
vpa_top,bench_conv3x3_cycles,662
vpa_top,bench_drain_words_per_cycle,1
vpa_top,bench_idle_from_ns,196871
vpa_top,bench_idle_to_ns,204364
vpa_top,bench_load_words_per_cycle,1
vpa_top,bench_strip32_cycles,330
vpa_top,bench_strip64_cycles,1051
vpa_top,bench_window_from_ns,67518.2
vpa_top,bench_window_to_ns,91567.5
vpa_top,cell_area_um2,652974
vpa_top,core_area_um2,4.99064e+06
vpa_top,die_area_um2,5.0673e+06
vpa_top,excepted_endpoints,1482
vpa_top,exceptions,10
vpa_top,hold_slack_ns,0.06252
vpa_top,max_delays_ns,12.5
vpa_top,period_ns,7.5
vpa_top,power_mw,61.5352
vpa_top,setup_slack_ns,0.9479
vpa_top,synth_cells,15885
vpa_top,timed_endpoints,37935
vpa_top,wire_length_um,3.65582e+06
vpa_top.150,bench_conv3x3_cycles,662
vpa_top.150,bench_drain_words_per_cycle,1
vpa_top.150,bench_idle_from_ns,196871
vpa_top.150,bench_idle_to_ns,204364
vpa_top.150,bench_load_words_per_cycle,1
vpa_top.150,bench_strip32_cycles,330
vpa_top.150,bench_strip64_cycles,1051
vpa_top.150,bench_window_from_ns,67518.2
vpa_top.150,bench_window_to_ns,91567.5
vpa_top.150,cell_area_um2,652974
vpa_top.150,core_area_um2,4.99064e+06
vpa_top.150,die_area_um2,5.0673e+06
vpa_top.150,excepted_endpoints,1482
vpa_top.150,exceptions,10
vpa_top.150,hold_slack_ns,0.06252
vpa_top.150,max_delays_ns,11.666
vpa_top.150,period_ns,6.666
vpa_top.150,power_mw,69.153
vpa_top.150,setup_slack_ns,0.113899
vpa_top.150,synth_cells,15885
vpa_top.150,timed_endpoints,37935
vpa_top.150,wire_length_um,3.65582e+06
