# Setup is repaired on placement parasitics before legalization, so that the
# placed database carries the sizes and buffers that its paths need and its
# slack measures the netlist rather than unsized repair buffers. Hold waits
# for the clock tree.
if {[env_var_equals PLACE_PORT_BUFFERS 1]} {
    source [file join [file dirname [info script]] port_buffers.tcl]
}
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 3
