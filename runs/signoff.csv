name,figure,value
pxd_tile,bench_quads_per_cycle,32
pxd_tile,bench_screen_tiles_in_flight,16
pxd_tile,bench_virus_end_ns,1141
pxd_tile,bench_virus_start_ns,141
pxd_tile,bench_warp_latency_cycles,9
pxd_tile,bench_workload_end_ns,2134
pxd_tile,bench_workload_start_ns,134
pxd_tile,cell_area_um2,2297.9
pxd_tile,core_area_um2,4269.64
pxd_tile,die_area_um2,4548.23
pxd_tile,excepted_endpoints,0
pxd_tile,exceptions,1
pxd_tile,hold_slack_ns,0.007954
pxd_tile,period_ns,1
pxd_tile,power_mw,7.7859
pxd_tile,setup_slack_ns,0.011352
pxd_tile,synth_cells,13620
pxd_tile,timed_endpoints,13436
pxd_tile,wire_length_um,87700.8
pxd_top,bench_quads_per_cycle,32
pxd_top,bench_screen_tiles_in_flight,16
pxd_top,bench_virus_end_ns,1141
pxd_top,bench_virus_start_ns,141
pxd_top,bench_warp_latency_cycles,9
pxd_top,bench_workload_end_ns,2134
pxd_top,bench_workload_start_ns,134
pxd_top,cell_area_um2,3244.12
pxd_top,core_area_um2,69530.6
pxd_top,die_area_um2,70221.9
pxd_top,excepted_endpoints,4
pxd_top,exceptions,3
pxd_top,hold_slack_ns,0.018604
pxd_top,max_delays_ns,0.5
pxd_top,period_ns,1
pxd_top,power_mw,99.92
pxd_top,setup_slack_ns,0.037764
pxd_top,synth_cells,12791
pxd_top,timed_endpoints,15034
pxd_top,wire_length_um,788547
