# constraints of one level in one mode, written flat by OpenSTA. The
# corners are read together with their parasitics, so that each port budget
# counts from the register nearest the mean clock arrival at every corner.
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF)_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
