name,figure,value
fdb,bench_cycles_per_kframe,3000
fdb,bench_cycles_per_kframe_one_credit,6000
fdb,bench_result_latency_cycles,7
fdb,cell_area_um2,866710
fdb,core_area_um2,5.42538e+06
fdb,die_area_um2,5.52979e+06
fdb,excepted_endpoints,3424
fdb,exceptions,16
fdb,hold_slack_ns,0.019403
fdb,max_delays_ns,28
fdb,period_ns,8
fdb,power_mw,85.1246
fdb,setup_slack_ns,-1.2277
fdb,synth_cells,38499
fdb,timed_endpoints,27565
fdb,wire_length_um,4.93344e+06
