# the first index from which new cell and net names are free of those that
# earlier steps or ECO rounds gave
proc free_index {block inst_prefix net_prefix index} {
    while {[$block findInst $inst_prefix$index] ne "NULL" || [$block findNet $net_prefix$index] ne "NULL"} {
        incr index
    }
    return $index
}

# the single instance of the hardened partition in the top
proc partition_instance {block caller} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "vdec_core"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 731 "$caller: found [llength $found] instances of vdec_core"
    }
    return [lindex $found 0]
}
