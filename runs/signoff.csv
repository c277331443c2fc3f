name,figure,value
satipo,bench_bist_cycles,10244
satipo,bench_cycles,69973
satipo,bench_fit_cycles,425
satipo,bench_missed_fits,0
satipo,cell_area_um2,1.19503e+06
satipo,core_area_um2,4.47678e+06
satipo,die_area_um2,8.03722e+06
satipo,excepted_endpoints,848
satipo,exceptions,18
satipo,hold_slack_ns,0.00975
satipo,max_delays_ns,8.333
satipo,multicycles,-1
satipo,period_ns,8.333
satipo,power_mw,76.1887
satipo,setup_slack_ns,0.025064
satipo,synth_cells,116584
satipo,timed_endpoints,83065
satipo,wire_length_um,4.58409e+06
