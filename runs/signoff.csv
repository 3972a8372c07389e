name,figure,value
ftk_tile,bench_cycles_per_track,31.87
ftk_tile,cell_area_um2,5885.65
ftk_tile,core_area_um2,10068.1
ftk_tile,die_area_um2,10508.1
ftk_tile,excepted_endpoints,0
ftk_tile,exceptions,1
ftk_tile,hold_slack_ns,0.010011
ftk_tile,period_ns,1
ftk_tile,power_mw,11.7629
ftk_tile,setup_slack_ns,0.022778
ftk_tile,synth_cells,35580
ftk_tile,timed_endpoints,30687
ftk_tile,wire_length_um,228959
ftk_top,bench_cycles_per_track,31.87
ftk_top,cell_area_um2,10924.6
ftk_top,core_area_um2,204544
ftk_top,die_area_um2,214701
ftk_top,excepted_endpoints,288
ftk_top,exceptions,10
ftk_top,hold_slack_ns,0.003673
ftk_top,max_delays_ns,1
ftk_top,period_ns,1
ftk_top,power_mw,216.176
ftk_top,setup_slack_ns,0.005541
ftk_top,synth_cells,68854
ftk_top,timed_endpoints,64778
ftk_top,wire_length_um,1.18026e+06
