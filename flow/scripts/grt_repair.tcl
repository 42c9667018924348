# The setup repair at global route makes nets after the design repair has
# run, and R4 kept 45 slew and 71 capacitance misses from them into routing
# (u_mvp/g_factor[1].u_factor/factor[8] at 6.1 ns of slew). The design
# repair runs once more on the global route's parasitics. The resizer keeps
# the global route up to date itself: a repair inside
# global_route -start_incremental stops with EST-0104.
estimate_parasitics -global_routing
repair_design_helper

# The design repair leaves a few long nets over the limits without a word:
# R5's u_tmgr/bank_addr[7], a nor2_1 driving two SRAM input buffers 1.6 mm
# apart, kept 5.3 ns of slew. Their drivers are sized up or get buffers.
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] limit_buffers.tcl]

# The new buffers stand on their drivers until legalized, and the router's
# pin access stops on one that it cannot reach (DRT-0073 in R12). The
# buffers of limit_buffers.tcl are made in odb, unknown to an incremental
# route, and legalizing them inside one crashed it (Q7, GlobalRouter::
# addDirtyNet), so the partition is routed again in full after each repair.
proc route_in_full {report} {
    ::stock_global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/$report
    estimate_parasitics -global_routing
}
detailed_placement
route_in_full congestion_post_grt_design.rpt

# the design repair undoes some of the setup repair's sizing (R9: -0.379 ns
# after the setup repair, -0.702 ns after the design repair), so setup is
# repaired once more
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# The stock repairs' incremental routes accept overflow, so the last route
# is a full one, with the extra iterations and the stop on overflow, and
# the guides are written from it. The antenna repair waits for the
# detailed route: its reroute at this stage lost the global route on Q5
# (EST-0005).
route_in_full congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max -digits 3
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
