name,figure,value
tsync,acquire_cycles_at_two_lanes,12137.5
tsync,bench_acquire_cycles,24275
tsync,bench_binner_drops,0
tsync,bench_lanes,1
tsync,bench_track_cycles,2403
tsync,cell_area_um2,507079
tsync,core_area_um2,1.83993e+06
tsync,die_area_um2,1.8823e+06
tsync,excepted_endpoints,486
tsync,exceptions,10
tsync,hold_slack_ns,0.046605
tsync,max_delays_ns,26.1
tsync,period_ns,8.7
tsync,power_mw,34.9925
tsync,setup_slack_ns,0.362311
tsync,synth_cells,32393
tsync,timed_endpoints,13768
tsync,track_cycles_at_two_lanes,1201.5
tsync,wire_length_um,2.28485e+06
