source [file join [file dirname [info script]] clock_fanout.tcl]

# port budgets follow the built tree: the constraints are read again with
# the tree's mean arrival, then timing is repaired and the cells legalized
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
