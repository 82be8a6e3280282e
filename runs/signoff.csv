name,figure,value
dpc_tile,bench_band_cycles,1536
dpc_tile,bench_steady_end_ns,3592.88
dpc_tile,bench_steady_start_ns,2548.4
dpc_tile,cell_area_um2,4805.28
dpc_tile,core_area_um2,6268.42
dpc_tile,die_area_um2,6619.98
dpc_tile,excepted_endpoints,0
dpc_tile,exceptions,4
dpc_tile,hold_slack_ns,0.007696
dpc_tile,period_ns,0.68
dpc_tile,power_mw,13.7001
dpc_tile,setup_slack_ns,0.014711
dpc_tile,synth_cells,27982
dpc_tile,timed_endpoints,17768
dpc_tile,wire_length_um,169450
dpc_tile_vt,bench_band_cycles,1536
dpc_tile_vt,bench_steady_end_ns,3592.88
dpc_tile_vt,bench_steady_start_ns,2548.4
dpc_tile_vt,cell_area_um2,4805.28
dpc_tile_vt,core_area_um2,6268.42
dpc_tile_vt,die_area_um2,6619.98
dpc_tile_vt,excepted_endpoints,0
dpc_tile_vt,exceptions,4
dpc_tile_vt,hold_slack_ns,0.007696
dpc_tile_vt,period_ns,0.68
dpc_tile_vt,power_mw,13.5925
dpc_tile_vt,setup_slack_ns,0.014891
dpc_tile_vt,synth_cells,27982
dpc_tile_vt,timed_endpoints,17768
dpc_tile_vt,wire_length_um,169450
dpc_top,bench_band_cycles,1536
dpc_top,bench_idle_end_ns,3586.31
dpc_top,bench_idle_start_ns,1586.31
dpc_top,bench_steady_end_ns,3592.88
dpc_top,bench_steady_start_ns,2548.4
dpc_top,cell_area_um2,7205.07
dpc_top,core_area_um2,55368.4
dpc_top,die_area_um2,150970
dpc_top,excepted_endpoints,216
dpc_top,exceptions,14
dpc_top,hold_slack_ns,0.008271
dpc_top,max_delays_ns,10.68
dpc_top,period_ns,0.68
dpc_top,power_mw,445.612
dpc_top,setup_slack_ns,0.035398
dpc_top,synth_cells,25628
dpc_top,timed_endpoints,77233
dpc_top,wire_length_um,594176
dpc_top_eco1,bench_band_cycles,1536
dpc_top_eco1,bench_idle_end_ns,3586.31
dpc_top_eco1,bench_idle_start_ns,1586.31
dpc_top_eco1,bench_steady_end_ns,3592.88
dpc_top_eco1,bench_steady_start_ns,2548.4
dpc_top_eco1,cell_area_um2,7643.71
dpc_top_eco1,core_area_um2,55368.4
dpc_top_eco1,die_area_um2,150970
dpc_top_eco1,excepted_endpoints,232
dpc_top_eco1,exceptions,14
dpc_top_eco1,hold_slack_ns,0.00604
dpc_top_eco1,max_delays_ns,10.68
dpc_top_eco1,period_ns,0.68
dpc_top_eco1,power_mw,446.707
dpc_top_eco1,setup_slack_ns,0.0088
dpc_top_eco1,synth_cells,28171
dpc_top_eco1,timed_endpoints,79345
dpc_top_eco1,wire_length_um,661414
dpc_top_eco2,bench_band_cycles,1536
dpc_top_eco2,bench_idle_end_ns,3616.31
dpc_top_eco2,bench_idle_start_ns,1616.31
dpc_top_eco2,bench_steady_end_ns,3623.48
dpc_top_eco2,bench_steady_start_ns,2579
dpc_top_eco2,cell_area_um2,7645.4
dpc_top_eco2,core_area_um2,55368.4
dpc_top_eco2,die_area_um2,150970
dpc_top_eco2,excepted_endpoints,232
dpc_top_eco2,exceptions,14
dpc_top_eco2,hold_slack_ns,0.005841
dpc_top_eco2,max_delays_ns,10.68
dpc_top_eco2,period_ns,0.68
dpc_top_eco2,power_mw,444.093
dpc_top_eco2,setup_slack_ns,0.0087
dpc_top_eco2,synth_cells,28142
dpc_top_eco2,timed_endpoints,79345
dpc_top_eco2,wire_length_um,661499
dpc_top_vt,bench_band_cycles,1536
dpc_top_vt,bench_idle_end_ns,3586.31
dpc_top_vt,bench_idle_start_ns,1586.31
dpc_top_vt,bench_steady_end_ns,3592.88
dpc_top_vt,bench_steady_start_ns,2548.4
dpc_top_vt,cell_area_um2,7643.71
dpc_top_vt,core_area_um2,55368.4
dpc_top_vt,die_area_um2,150970
dpc_top_vt,excepted_endpoints,232
dpc_top_vt,exceptions,14
dpc_top_vt,hold_slack_ns,0.006092
dpc_top_vt,max_delays_ns,10.68
dpc_top_vt,period_ns,0.68
dpc_top_vt,power_mw,445.343
dpc_top_vt,setup_slack_ns,0.008698
dpc_top_vt,synth_cells,28171
dpc_top_vt,timed_endpoints,79345
dpc_top_vt,wire_length_um,661414
