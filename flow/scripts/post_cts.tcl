# The tree builder moves the root of each net in -clk_nets to the middle of
# its sinks, which took band 1's root 400 um east of the channel and left
# the trunk 1.2 mm of wire round the macro rows (R12: 0.75 pF and 3.05 ns of
# slew at clock_band_1/A at global route). The roots go back to their sites
# at the trunk, and drive their trees' first level along their own band.
if {[env_var_equals CLOCK_BANDS 1]} {
    dict for {name site} $::clock_band_sites {
        [[ord::get_db_block] findInst $name] setLocation {*}$site
    }
}

source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] clock_tree_sinks.tcl]

# port budgets follow the built tree: the constraints are read again with
# the tree's mean arrival
set ::clock_tree_built 1
set ::flow_sdc_reread 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
if {[env_var_equals PARTITION_CLOCK_LEAD 1]} {
    source [file join [file dirname [info script]] partition_clock_lead.tcl]
}
if {[env_var_equals CLOCK_BANDS 1]} {
    source [file join [file dirname [info script]] clock_band_balance.tcl]
}

# the SRAM clocks move once setup is repaired, since each macro's lead is
# held to the slack that its inputs have then; hold is repaired after
repair_timing_helper -setup
source [file join [file dirname [info script]] sram_clock_lead.tcl]
repair_timing_helper

# antenna diodes beside the gates at hardened edges, legalized with the
# repairs' cells
source [file join [file dirname [info script]] block_diodes.tcl]
place_and_legalize_block_diodes [ord::get_db_block]
check_placement -verbose
global_connect
