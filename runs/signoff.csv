name,figure,value
pxd_tile,bench_quads_per_cycle,32
pxd_tile,bench_screen_tiles_in_flight,16
pxd_tile,bench_virus_end_ns,1141
pxd_tile,bench_virus_start_ns,141
pxd_tile,bench_warp_latency_cycles,9
pxd_tile,bench_workload_end_ns,2134
pxd_tile,bench_workload_start_ns,134
pxd_tile,cell_area_um2,2341.74
pxd_tile,core_area_um2,4269.64
pxd_tile,die_area_um2,4548.23
pxd_tile,excepted_endpoints,0
pxd_tile,exceptions,1
pxd_tile,hold_slack_ns,0.007204
pxd_tile,period_ns,1
pxd_tile,power_mw,7.34836
pxd_tile,setup_slack_ns,0.012374
pxd_tile,synth_cells,14027
pxd_tile,timed_endpoints,13416
pxd_tile,wire_length_um,88085.6
