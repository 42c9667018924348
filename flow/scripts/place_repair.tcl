# Setup is repaired on placement parasitics before legalization, so that the
# placed database carries the sizes and buffers that its paths need and its
# slack measures the netlist rather than unsized repair buffers. Hold waits
# for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 3
