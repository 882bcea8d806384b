name,figure,value
tsync,acquire_cycles_at_two_lanes,12137.5
tsync,bench_acquire_cycles,24275
tsync,bench_binner_drops,0
tsync,bench_lanes,1
tsync,bench_track_cycles,2403
tsync,cell_area_um2,507085
tsync,core_area_um2,1.83993e+06
tsync,die_area_um2,1.8823e+06
tsync,excepted_endpoints,486
tsync,exceptions,10
tsync,hold_slack_ns,0.046607
tsync,max_delays_ns,26.1
tsync,period_ns,8.7
tsync,power_mw,34.9924
tsync,setup_slack_ns,0.376644
tsync,synth_cells,32393
tsync,timed_endpoints,13768
tsync,track_cycles_at_two_lanes,1201.5
tsync,wire_length_um,2.28486e+06
tsync_eco1,acquire_cycles_at_two_lanes,12137.5
tsync_eco1,bench_acquire_cycles,24275
tsync_eco1,bench_binner_drops,0
tsync_eco1,bench_lanes,1
tsync_eco1,bench_track_cycles,2403
tsync_eco1,cell_area_um2,510249
tsync_eco1,core_area_um2,1.83993e+06
tsync_eco1,die_area_um2,1.8823e+06
tsync_eco1,excepted_endpoints,510
tsync_eco1,exceptions,10
tsync_eco1,hold_slack_ns,0.058922
tsync_eco1,max_delays_ns,26.1
tsync_eco1,period_ns,8.7
tsync_eco1,power_mw,35.2586
tsync_eco1,setup_slack_ns,0.161376
tsync_eco1,synth_cells,32268
tsync_eco1,timed_endpoints,13828
tsync_eco1,track_cycles_at_two_lanes,1201.5
tsync_eco1,wire_length_um,2.33806e+06
tsync_l2,bench_acquire_cycles,13011
tsync_l2,bench_binner_drops,0
tsync_l2,bench_lanes,2
tsync_l2,bench_track_cycles,1379
tsync_l2,cell_area_um2,689871
tsync_l2,core_area_um2,2.19818e+06
tsync_l2,die_area_um2,2.24447e+06
tsync_l2,excepted_endpoints,506
tsync_l2,exceptions,10
tsync_l2,hold_slack_ns,0.052282
tsync_l2,max_delays_ns,26.1
tsync_l2,period_ns,8.7
tsync_l2,power_mw,42.0618
tsync_l2,setup_slack_ns,0.602628
tsync_l2,synth_cells,48792
tsync_l2,timed_endpoints,16989
tsync_l2,wire_length_um,2.69318e+06
