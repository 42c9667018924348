name,figure,value
vdec,bench_cycles_per_mb,577
vdec,bench_mb_latency_cycles,1937
vdec,bench_mv_latency_cycles,7
vdec,cell_area_um2,32506.8
vdec,core_area_um2,3.75189e+06
vdec,die_area_um2,3.9125e+06
vdec,die_aspect,2.00017
vdec,excepted_endpoints,469
vdec,exceptions,15
vdec,hold_slack_ns,0.020323
vdec,max_delays_ns,7.142
vdec,mb_latency_slots,3.35702
vdec,period_ns,7.142
vdec,power_mw,76.1391
vdec,setup_slack_ns,0.471891
vdec,synth_cells,1315
vdec,timed_endpoints,3976
vdec,wire_length_um,257837
vdec-eco1,bench_cycles_per_mb,577
vdec-eco1,bench_mb_latency_cycles,1937
vdec-eco1,bench_mv_latency_cycles,7
vdec-eco1,cell_area_um2,32506.8
vdec-eco1,core_area_um2,3.75189e+06
vdec-eco1,die_area_um2,3.9125e+06
vdec-eco1,die_aspect,2.00017
vdec-eco1,excepted_endpoints,469
vdec-eco1,exceptions,15
vdec-eco1,hold_slack_ns,0.016463
vdec-eco1,max_delays_ns,7.142
vdec-eco1,mb_latency_slots,3.35702
vdec-eco1,period_ns,7.142
vdec-eco1,power_mw,76.1541
vdec-eco1,setup_slack_ns,0.43226
vdec-eco1,synth_cells,1315
vdec-eco1,timed_endpoints,3976
vdec-eco1,wire_length_um,257837
vdec_core,bench_cycles_per_mb,572
vdec_core,bench_mb_latency_cycles,1917
vdec_core,bench_mv_latency_cycles,8
vdec_core,cell_area_um2,1.08953e+06
vdec_core,core_area_um2,3.30144e+06
vdec_core,die_area_um2,3.36628e+06
vdec_core,excepted_endpoints,892
vdec_core,exceptions,8
vdec_core,hold_slack_ns,0.049417
vdec_core,max_delays_ns,7.142
vdec_core,period_ns,7.142
vdec_core,power_mw,87.3934
vdec_core,setup_slack_ns,0.100854
vdec_core,synth_cells,51677
vdec_core,timed_endpoints,83572
vdec_core,wire_length_um,5.27832e+06
vdec_core-eco1,bench_cycles_per_mb,577
vdec_core-eco1,bench_mb_latency_cycles,1937
vdec_core-eco1,bench_mv_latency_cycles,7
vdec_core-eco1,cell_area_um2,885239
vdec_core-eco1,core_area_um2,3.30144e+06
vdec_core-eco1,die_area_um2,3.36628e+06
vdec_core-eco1,excepted_endpoints,352
vdec_core-eco1,exceptions,8
vdec_core-eco1,hold_slack_ns,0.031532
vdec_core-eco1,max_delays_ns,7.142
vdec_core-eco1,period_ns,7.142
vdec_core-eco1,power_mw,73.2816
vdec_core-eco1,setup_slack_ns,0.133508
vdec_core-eco1,synth_cells,41512
vdec_core-eco1,timed_endpoints,72816
vdec_core-eco1,wire_length_um,4.76336e+06
