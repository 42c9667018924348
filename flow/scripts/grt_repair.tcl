# The stock repairs end in incremental routes that accept overflow
# (route_settings.tcl), and each leaves a congestion report only where
# overflow remains. The partition is then routed again in full, with the
# extra iterations and the stop on overflow, and the guides are written from
# that route. The antenna repair waits for the detailed route: its reroute
# at this stage lost the global route on Q5 (EST-0005).
#
# No repair follows the stock ones. A design repair, limit_buffers.tcl and
# a setup repair here (R13's hook) each needed a full route afterwards on
# Q7, since buffers made in odb crash an incremental route
# (GlobalRouter::addDirtyNet), and the full route took the stock repair's
# -0.372 ns back to -1.2 ns. The slew and capacitance misses they mended
# are left to the ECO stage on the routed partition.
set congested {}
foreach report {congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power} {
    set path $::env(REPORTS_DIR)/$report.rpt
    if {[file exists $path] && [file size $path] > 0} {
        lappend congested $report
    }
}
if {$congested ne {}} {
    puts "grt_repair: overflow left in [join $congested {, }], routed again in full"
    ::stock_global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
    write_guides $::env(RESULTS_DIR)/route.guide
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
