# The tree builder hangs a few registers on a branch net of the tree, which
# then runs hundreds of microns to them: R4's u_interp/ufw_data[30] sat
# 400 um from the driver of clknet_7_68__leaf_clk_regs and saw 0.64 ns of
# slew once routed. Each register further than CLOCK_SINK_REACH from the
# driver of its branch net moves to the nearest leaf net of the same clock
# (behind the same gate, through buffers only) with room for one more sink,
# or else gets a leaf buffer of its own beside it, of the kind that the
# branch net drives, so that it sees the delay of its neighbors' leaves.
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(CLOCK_SINK_REACH)]
set leaf_limit 8

proc is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isSequential] && ![$master isBlock] && [string match sg13g2_*df* [$master getName]]}
}


# leaves drive registers, clock gates and dummy loads; branches also drive
# buffers
set leaves {}
set stranded {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq {} || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set registers {}
    set branch 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_register $iterm]} {
            lappend registers $iterm
        } elseif {[string match clkload* [[$iterm getInst] getName]]} {
            continue
        } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
                  || [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            set branch 1
        }
    }
    lassign [$driver getAvgXY] found x y
    if {$branch} {
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $reach} {
                lappend stranded [list $iterm $distance [clock_root $net]]
            }
        }
    } elseif {[llength $registers] > 0} {
        lappend leaves [list $net $x $y [llength [$net getITerms]] [clock_root $net]]
    }
}

set moved 0
set buffered 0
set kept 0
set index 0
foreach entry $stranded {
    lassign $entry iterm branch_distance root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_distance $reach
    set position 0
    foreach leaf $leaves {
        lassign $leaf net x y pins leaf_root
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf_root eq $root && $pins <= $leaf_limit && $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    set name [[$iterm getInst] getName]
    if {$best eq {}} {
        set branch [$iterm getNet]
        set master {}
        foreach load [$branch getITerms] {
            if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                set master [[$load getInst] getMaster]
            }
        }
        if {$master eq {}} {
            utl::info FLW 771 "clock_tree_sinks: $name kept on [$branch getName], which drives no buffer"
            incr kept
            continue
        }
        set index [free_index $block clock_sink_buffer_ clock_sink_net_ $index]
        lassign [[$iterm getInst] getLocation] x y
        clock_buffer $master clock_sink_buffer_$index clock_sink_net_$index $x $y $branch [list $iterm]
        utl::info FLW 773 [format "clock_tree_sinks: %s on %s (%.0f um) gets clock_sink_buffer_%d (%s)" $name \
            [$branch getName] [ord::dbu_to_microns $branch_distance] $index [$master getName]]
        incr buffered
        continue
    }
    lassign [lindex $leaves $best] net x y pins
    utl::info FLW 772 [format "clock_tree_sinks: %s from %s (%.0f um) to %s (%.0f um)" $name \
        [[$iterm getNet] getName] [ord::dbu_to_microns $branch_distance] [$net getName] [ord::dbu_to_microns $best_distance]]
    $iterm disconnect
    $iterm connect $net
    lset leaves $best 3 [expr {$pins + 1}]
    incr moved
}
utl::info FLW 770 "clock_tree_sinks: [llength $stranded] registers far from the driver of a branch net, $moved moved to a leaf, $buffered given a leaf buffer, $kept kept"
