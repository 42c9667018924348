# the first index from which new cell and net names are free of those that
# earlier steps or ECO rounds gave
proc free_index {block inst_prefix net_prefix index} {
    while {[$block findInst $inst_prefix$index] ne "NULL" || [$block findNet $net_prefix$index] ne "NULL"} {
        incr index
    }
    return $index
}
