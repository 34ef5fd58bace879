name,figure,value
fdb,bench_cycles_per_kframe,3000
fdb,bench_cycles_per_kframe_one_credit,6000
fdb,bench_result_latency_cycles,7
fdb,cell_area_um2,879556
fdb,core_area_um2,5.42538e+06
fdb,die_area_um2,5.52979e+06
fdb,die_aspect_ratio,1.59232
fdb,excepted_endpoints,3660
fdb,exceptions,16
fdb,hold_slack_ns,0.062658
fdb,max_delays_ns,28
fdb,period_ns,8
fdb,power_mw,87.4847
fdb,setup_slack_ns,0.046847
fdb,synth_cells,36743
fdb,timed_endpoints,28736
fdb,wire_length_um,4.93805e+06
fdb_revb,bench_cycles_per_kframe,3000
fdb_revb,bench_cycles_per_kframe_one_credit,6000
fdb_revb,bench_result_latency_cycles,7
fdb_revb,cell_area_um2,885313
fdb_revb,cells_moved_pct,0.210245
fdb_revb,core_area_um2,5.42538e+06
fdb_revb,die_area_um2,5.52979e+06
fdb_revb,die_aspect_ratio,1.59232
fdb_revb,excepted_endpoints,3660
fdb_revb,exceptions,16
fdb_revb,hold_slack_ns,0.068686
fdb_revb,max_delays_ns,28
fdb_revb,period_ns,8
fdb_revb,power_mw,87.6529
fdb_revb,setup_slack_ns,0.070569
fdb_revb,synth_cells,47492
fdb_revb,timed_endpoints,28736
fdb_revb,wire_length_um,4.97487e+06
