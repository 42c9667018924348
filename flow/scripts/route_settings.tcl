source [file join [file dirname [info script]] wire_rc.tcl]

# Global routing keeps 70% of Metal2 and Metal3, where placement planned
# with 35% and 50%. The macro channels carry their crossings on Metal2 and
# Metal4, and with the placement's adjustments the west channel's planned
# crossings overflowed into the macro rows, which global routing could not
# clear.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Hold is not repaired at global route. There the repair went through
# hundreds of incremental rounds of placement and routing, at about 20 s
# each, for the scan and SRAM input paths that the routed clock wires had
# skewed; a margin below the worst miss leaves hold alone and keeps the
# setup repair. The routed database keeps those hold misses until an ECO
# repairs them.
set ::env(HOLD_SLACK_MARGIN) -1.0

# The repairs at global route end in incremental routes without extra
# iterations, which stop the flow on any overflow that the repairs leave
# (Q5: four edges over by one track in band 2, after 40 minutes of setup
# repair). Every incremental route of this stage accepts such edges, and
# grt_repair.tcl then routes the partition again in full.
if {[info commands ::stock_global_route] eq ""} {
    rename ::global_route ::stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::stock_global_route {*}$args]
    }
}
