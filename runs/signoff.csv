name,figure,value
vdec,bench_cycles_per_mb,577
vdec,bench_mb_latency_cycles,1937
vdec,bench_mv_latency_cycles,7
vdec,cell_area_um2,33355.9
vdec,core_area_um2,3.75189e+06
vdec,die_area_um2,3.9125e+06
vdec,excepted_endpoints,469
vdec,exceptions,16
vdec,hold_slack_ns,0.061321
vdec,max_delays_ns,7.142
vdec,mb_latency_slots,3.35702
vdec,period_ns,7.142
vdec,power_mw,83.2745
vdec,setup_slack_ns,0.180047
vdec,synth_cells,1315
vdec,timed_endpoints,3975
vdec,wire_length_um,261902
vdec_core,bench_cycles_per_mb,577
vdec_core,bench_mb_latency_cycles,1937
vdec_core,bench_mv_latency_cycles,7
vdec_core,cell_area_um2,896989
vdec_core,core_area_um2,3.30144e+06
vdec_core,die_area_um2,3.36628e+06
vdec_core,excepted_endpoints,436
vdec_core,exceptions,8
vdec_core,hold_slack_ns,-0.107754
vdec_core,max_delays_ns,7.142
vdec_core,period_ns,7.142
vdec_core,power_mw,80.1998
vdec_core,setup_slack_ns,-0.653924
vdec_core,synth_cells,41156
vdec_core,timed_endpoints,72608
vdec_core,wire_length_um,4.49514e+06
