source [file join [file dirname [info script]] names.tcl]

# pdngen pins only a core grid's straps, and it keeps other grids off the
# instance that has a grid of its own. The partition's top-metal straps
# become pins here, like the strip's, and each VSS strap on TopMetal1 is
# joined across the gap to the strip's strap above it, so VSS stays one net
# in the block.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set partition_box [[partition_instance $block top_pdn_joins] getBBox]

proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

proc inside {box area} {
    return [expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
                  && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]}]
}

# pins of the partition's straps
foreach name {VDD_DEC VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set count 0
    foreach layer {TopMetal1 TopMetal2} {
        foreach box [strap_boxes $net $layer] {
            if {![inside $box $partition_box]} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 791 "top_pdn_joins: no $name strap on the top metals over u_core"
    }
    utl::info FLW 792 "top_pdn_joins: $count $name straps over u_core pinned"
}

# VSS across the gap
set vss [$block findNet VSS]
set below {}
set above {}
foreach box [strap_boxes $vss TopMetal1] {
    if {[inside $box $partition_box]} {
        lappend below $box
    } elseif {[$box yMin] >= [$partition_box yMax]} {
        lappend above $box
    }
}
set swire [lindex [$vss getSWires] 0]
set joins 0
foreach upper $above {
    foreach lower $below {
        if {[$lower xMin] == [$upper xMin] && [$lower xMax] == [$upper xMax]} {
            odb::dbSBox_create $swire [$upper getTechLayer] [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin] STRIPE
            incr joins
            break
        }
    }
}
if {$joins == 0 || $joins != [llength $above]} {
    utl::error FLW 793 "top_pdn_joins: $joins of [llength $above] VSS straps of the strip joined to u_core's"
}
utl::info FLW 794 "top_pdn_joins: $joins VSS straps joined across the gap"
