# The setup repair and the antenna repair at global route make nets after
# the design repair has run, and R4 kept 45 slew and 71 capacitance misses
# from them into routing (u_mvp/g_factor[1].u_factor/factor[8] at 6.1 ns of
# slew). The design repair runs once more on the global route's parasitics.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper

# The design repair leaves a few long nets over the limits without a word:
# R5's u_tmgr/bank_addr[7], a nor2_1 driving two SRAM input buffers 1.6 mm
# apart, kept 5.3 ns of slew. Their drivers are sized up or get buffers.
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] limit_buffers.tcl]

# the new buffers stand on their drivers until legalized, and the router's
# pin access stops on one that it cannot reach (DRT-0073 in R12)
detailed_placement
estimate_parasitics -global_routing

# the design repair undoes some of the setup repair's sizing (R9: -0.379 ns
# after the setup repair, -0.702 ns after the design repair), so setup is
# repaired once more
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source [file join [file dirname [info script]] supplies.tcl]
