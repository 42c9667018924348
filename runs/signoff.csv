name,figure,value
vdec_core,bench_cycles_per_mb,577
vdec_core,bench_mb_latency_cycles,1937
vdec_core,bench_mv_latency_cycles,7
vdec_core,cell_area_um2,902639
vdec_core,core_area_um2,3.30144e+06
vdec_core,die_area_um2,3.36628e+06
vdec_core,excepted_endpoints,372
vdec_core,exceptions,8
vdec_core,hold_slack_ns,-0.25442
vdec_core,max_delays_ns,7.142
vdec_core,period_ns,7.142
vdec_core,power_mw,80.167
vdec_core,setup_slack_ns,-0.020318
vdec_core,synth_cells,41156
vdec_core,timed_endpoints,72576
vdec_core,wire_length_um,4.52968e+06
