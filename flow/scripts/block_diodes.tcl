# Antenna diodes at the edges of hardened blocks.
#
# check_antennas reads a macro's antenna figures from its LEF. The
# partition's abstract has none, and an SRAM's LEF counts only part of the
# wire inside it (its own wire takes up to 41% of the limit in the layout),
# so a net that crosses such an edge can break the antenna rule in the GDS
# while check_antennas passes, and the repair, which sees the same figures,
# leaves it. Each gate on such a net gets an sg13g2_antennanp beside it,
# joined on the lowest metal, whatever the route:
#   - each input pin of a macro (the SRAMs; at the top, the partition);
#   - each cell input that a macro's output drives, for the macros named in
#     BLOCK_DIODE_DRIVERS (the partition at the top: the gates inside it
#     that drive its outputs are behind its edge too);
#   - each cell input that an input port drives, since the design is itself
#     a hardened block at the next level.
# A gate whose net already has an sg13g2_antennanp within BLOCK_DIODE_REACH
# of its pin counts as guarded, so the procedure may run again after later
# repairs split nets; it adds only what is missing. The reach is 80 um: at
# the top's west edge the input buffers fill the rows near the pins, and the
# legalizer put ten diodes 50 to 61 um from their gates. A diode guards its
# gate from the layer on which the route joins it, however long the wire.

proc block_diode_reach {} {
    if {[info exists ::env(BLOCK_DIODE_REACH)]} {
        return [ord::microns_to_dbu $::env(BLOCK_DIODE_REACH)]
    }
    return [ord::microns_to_dbu 80]
}

proc block_diode_signal {net} {
    expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

proc block_diode_is_diode {inst} {
    expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}
}

# the cell inputs on a net, each pin once, added to the caller's targets as
# {net iterm kind}; macro pins count as macro inputs, diodes not at all
proc block_diode_cell_loads {net kind seen_name targets_name} {
    upvar 1 $seen_name seen $targets_name targets
    foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load getIoType] ne "INPUT" || [[$cell getMaster] getType] eq "BLOCK"
            || [block_diode_is_diode $cell]} {
            continue
        }
        set key [$cell getName]/[[$load getMTerm] getName]
        if {![dict exists $seen $key]} {
            dict set seen $key 1
            lappend targets [list $net $load $kind]
        }
    }
}

# the gates to guard: a list of {net iterm kind}, each pin once
proc block_diode_targets {block} {
    set drivers {}
    if {[info exists ::env(BLOCK_DIODE_DRIVERS)]} {
        set drivers $::env(BLOCK_DIODE_DRIVERS)
    }
    set targets {}
    set seen [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![block_diode_signal $net]} {
                continue
            }
            if {[$iterm getIoType] eq "INPUT"} {
                set key [$inst getName]/[[$iterm getMTerm] getName]
                if {![dict exists $seen $key]} {
                    dict set seen $key 1
                    lappend targets [list $net $iterm macro_input]
                }
            } elseif {[$iterm getIoType] eq "OUTPUT" && [$master getName] in $drivers} {
                block_diode_cell_loads $net block_load seen targets
            }
        }
    }
    # a clock port's loads are the roots of its tree; before the tree is
    # built they are every register, which are left out and named
    set ::block_diode_unbuilt {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || ![block_diode_signal $net]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 16} {
            lappend ::block_diode_unbuilt [$bterm getName]
            continue
        }
        block_diode_cell_loads $net port_load seen targets
    }
    return $targets
}

# the pin's location: a macro pin's shape, a cell pin's centre
proc block_diode_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# the distance from the pin to the nearest diode on its net, -1 for none
proc block_diode_distance {net x y} {
    set nearest -1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![block_diode_is_diode $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# the targets without a diode within reach: a list of
# {net iterm kind x y distance}, the distance -1 where the net has none
proc block_diodes_missing {block} {
    set reach [block_diode_reach]
    set missing {}
    foreach target [block_diode_targets $block] {
        lassign $target net iterm kind
        lassign [block_diode_pin_xy $iterm] x y
        set distance [block_diode_distance $net $x $y]
        if {$distance < 0 || $distance > $reach} {
            lappend missing [list $net $iterm $kind $x $y $distance]
        }
    }
    return $missing
}

# adds the missing diodes at their pins, for the legalizer that follows to
# move into the nearest free sites
proc place_block_diodes {block} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        utl::error FLW 760 "block diodes: no sg13g2_antennanp in the libraries"
    }
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set counts [dict create macro_input 0 block_load 0 port_load 0]
    set index 0
    set targets [llength [block_diode_targets $block]]
    foreach miss [block_diodes_missing $block] {
        lassign $miss net iterm kind x y distance
        while {[$block findInst block_diode_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $master block_diode_$index]
        set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        dict incr counts $kind
    }
    if {[llength $::block_diode_unbuilt] > 0} {
        utl::warn FLW 762 "block diodes: clock ports without their tree left out: $::block_diode_unbuilt"
    }
    set added [tcl::mathop::+ {*}[dict values $counts]]
    utl::info FLW 761 "block diodes: $targets gates at hardened edges, $added diodes added\
        ([dict get $counts macro_input] at macro inputs, [dict get $counts block_load] at loads of\
        hardened outputs, [dict get $counts port_load] at loads of input ports)"
    return $added
}

# adds the missing diodes and legalizes them with whatever else the caller
# left to the legalizer; a diode that the legalizer moved out of reach gets
# another beside it, in up to two more passes. Returns the diodes added.
proc place_and_legalize_block_diodes {block} {
    set added [place_block_diodes $block]
    detailed_placement
    for {set pass 1} {$pass <= 2} {incr pass} {
        set more [place_block_diodes $block]
        if {$more == 0} {
            break
        }
        incr added $more
        detailed_placement
    }
    return $added
}
