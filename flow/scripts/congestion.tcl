# trial global route of a placed vdec_core, for its overflow and congestion map
read_db $::env(CONGESTION_ODB)
source $::env(CONGESTION_FASTROUTE)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
