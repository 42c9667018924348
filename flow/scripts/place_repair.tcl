# Setup is repaired on placement parasitics before legalization, so that the
# placed database carries the sizes and buffers that its paths need and its
# slack measures the netlist rather than unsized repair buffers. Hold waits
# for the clock tree.
source [file join [file dirname [info script]] names.tcl]

# Nets into SRAMs across a band get a buffer at each macro here rather than
# in the ECO, because the design repair leaves them unbuffered: R4's
# A_ADDR[7] of TB2 and TB3 was routed at 7.4 ns of slew. The design repair
# then drives the new buffers.
if {[env_var_equals PLACE_SRAM_INPUT_BUFFERS 1]} {
    source [file join [file dirname [info script]] sram_input_buffers.tcl]
    estimate_parasitics -placement
    repair_design_helper
}
if {[env_var_equals PLACE_PORT_BUFFERS 1]} {
    source [file join [file dirname [info script]] port_buffers.tcl]
}
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 3
