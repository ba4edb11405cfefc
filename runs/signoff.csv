name,figure,value
vpa_tile,bench_conv3x3_cycles,662
vpa_tile,bench_strip32_cycles,380
vpa_tile,bench_strip64_cycles,1333
vpa_tile,cell_area_um2,206589
vpa_tile,core_area_um2,361456
vpa_tile,die_area_um2,373086
vpa_tile,excepted_endpoints,0
vpa_tile,exceptions,2
vpa_tile,hold_slack_ns,0.090921
vpa_tile,period_ns,7.5
vpa_tile,power_mw,4.35821
vpa_tile,setup_slack_ns,0.375459
vpa_tile,synth_cells,12104
vpa_tile,timed_endpoints,8180
vpa_tile,wire_length_um,710885
