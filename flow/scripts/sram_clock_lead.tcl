# The SRAM clocks lead the registers by a planned skew. The read access
# (5.15 to 5.30 ns at the slow corner) leaves about 1.1 ns of the period, and
# the macros' hold time at their data inputs is 0.87 ns at the slow corner,
# while the address and write data have over 4 ns to spare. A lead of 0.8 ns
# covers that hold time less a register's clock-to-output, so that the data
# inputs need no hold repair; at 0.5 ns they held the worst hold miss left
# after the ECO of run E8 (A_DIN[5] of TB1). The tree builder
# balances the macros with the registers, so each macro's clock pins are
# moved here to a new buffer at the macro, fed from the point of the tree
# that arrives early enough. Arrivals are those of the placement estimate.
set sram_clock_lead 0.8
set lead_buffer sg13g2_buf_16
set lead_buffer_delay 0.15
set far_reach [ord::microns_to_dbu 1200.0]
set far_wire_delay 0.15

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
if {[llength $srams] == 0} {
    return
}
estimate_parasitics -placement

proc pin_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        utl::error FLW 721 "no clock arrival at $pin_name"
    }
    return $arrival
}

# mean arrival at the registers' clock pins
set total 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set total [expr {$total + [pin_arrival [$inst getName]/CLK]}]
    incr count
}
if {$count == 0} {
    utl::error FLW 722 "no clocked register found"
}
set register_arrival [expr {$total / $count}]
set target [expr {$register_arrival - $sram_clock_lead}]
puts [format "sram clock lead: %d registers at %.3f ns, macros wanted at %.3f ns" $count $register_arrival $target]

# moving a macro's clock earlier takes the same time from its input paths,
# so no macro is led further than its worst input leaves, less a margin
set input_margin 0.1
proc input_slack {inst} {
    set worst 1e9
    foreach pin [get_pins [$inst getName]/*] {
        if {[get_property $pin direction] ne "input" || [string match *CLK [get_property $pin name]]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# the net that feeds a net's driver, one level up the tree
proc parent_net {net} {
    set driver [net_driver $net]
    if {$driver eq {}} {
        return {}
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return {}
    }
    return [$input getNet]
}

# A macro is fed from a net of the ungated tree near its clock pins, so that
# the new wire is short and the placement estimate holds after routing. The
# builder's own macro branch is long and was 1.4 ns later at global route
# than in this estimate. A source must also lie in the band that the macro's
# pins face: a wire from another band is routed around the rows, as R8's
# TB2, fed from the clock pin's net, would have been.
set dbu [ord::microns_to_dbu 1.0]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] clock_rows.tcl]
set clock_port_net [[[$block findBTerm clk] getNet] getName]
set tree_nets {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq {} || [clock_root $net] ne $clock_port_net} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    set arrival [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend tree_nets [list $net $x $y $arrival [band_of $x $y]]
}
puts "sram clock lead: [llength $tree_nets] nets of the ungated tree"

set reach [ord::microns_to_dbu 300.0]
proc early_net {pin_x pin_y wanted reach} {
    upvar tree_nets tree_nets
    set best {}
    set pin_band [band_of $pin_x $pin_y]
    foreach candidate $tree_nets {
        lassign $candidate net x y arrival band
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$band != $pin_band || $distance > $reach || $arrival > $wanted || $arrival < $wanted - 0.3} {
            continue
        }
        if {$best eq {} || $arrival > [lindex $best 1] + 0.02 \
            || (abs($arrival - [lindex $best 1]) <= 0.02 && $distance < [lindex $best 2])} {
            set best [list $net $arrival $distance]
        }
    }
    return [lindex $best 0]
}

set index 0
foreach inst $srams {
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[string match *CLK $name] && [$iterm getNet] ne "NULL"} {
            lappend clock_pins $iterm
        }
    }
    if {[llength $clock_pins] == 0} {
        utl::error FLW 723 "macro [$inst getName] has no connected clock pin"
    }
    set before [pin_arrival [$inst getName]/A_CLK]
    set slack [input_slack $inst]
    set macro_target [expr {max($target, $before - ($slack - $input_margin))}]
    if {$macro_target > $before - 0.05} {
        puts [format "sram clock lead: %s kept at %.3f ns, its inputs have %.3f ns" [$inst getName] $before $slack]
        continue
    }
    lassign [[lindex $clock_pins 0] getAvgXY] found pin_x pin_y
    set source [early_net $pin_x $pin_y [expr {$macro_target - $lead_buffer_delay}] $reach]

    # The tree's early nets run far from the macros at the south edge: in
    # R5, TB0 had none within 600 um. Such a macro is fed from further away
    # through a second buffer at the source, which drives the long wire.
    set far 0
    if {$source eq {}} {
        set source [early_net $pin_x $pin_y [expr {$macro_target - 2 * $lead_buffer_delay - $far_wire_delay}] $far_reach]
        set far 1
    }
    if {$source eq {}} {
        puts [format "sram clock lead: %s kept at %.3f ns, no tree net within reach" [$inst getName] $before]
        continue
    }
    set load_pins {}
    foreach iterm $clock_pins {
        lappend load_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    set buffer_name sram_clock_lead_$index
    insert_buffer -buffer_cell $lead_buffer -net [$source getName] -load_pins $load_pins -load_pins_on_diff_nets \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name $buffer_name -net_name sram_clock_lead_net_$index
    incr index
    estimate_parasitics -placement

    # the wire to the new buffer adds delay, so climb further while it is late
    set buffer_input {}
    foreach iterm [[[lindex $clock_pins 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer_input [[$iterm getInst] findITerm A]
        }
    }
    if {$far} {
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found source_x source_y
            }
        }
        set driven [clock_buffer [[ord::get_db] findMaster $lead_buffer] sram_clock_source_$index \
                        sram_clock_source_net_$index $source_x $source_y $source [list $buffer_input]]
        foreach iterm [$driven getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer_input [[$iterm getInst] findITerm A]
            }
        }
        estimate_parasitics -placement
    }
    set after [pin_arrival [$inst getName]/A_CLK]
    # A step up the tree must stay in the macro's band and within reach of
    # the buffer that it feeds: R11's climb fed TB0, UF0 and UF1 from the
    # clock pin's net, 1.5 to 2.7 mm away across the macro rows. A step that
    # leads the macro further than its inputs allow, or further past the
    # target than it stood before, is taken back: in R10 the climb took UR3
    # from 2.728 to 1.082 ns, where 1.900 ns was wanted, and its inputs had
    # 1.637 ns to give.
    set pin_band [band_of $pin_x $pin_y]
    lassign [[$buffer_input getInst] getLocation] input_x input_y
    while {$after > $macro_target + 0.05} {
        set parent [parent_net $source]
        if {$parent eq {}} {
            break
        }
        set parent_driver [net_driver $parent]
        if {$parent_driver eq {}} {
            break
        }
        lassign [$parent_driver getAvgXY] found parent_x parent_y
        if {[band_of $parent_x $parent_y] != $pin_band
            || abs($parent_x - $input_x) + abs($parent_y - $input_y) > $far_reach} {
            break
        }
        set previous [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $parent
        estimate_parasitics -placement
        set climbed [pin_arrival [$inst getName]/A_CLK]
        if {$climbed < $before - ($slack - $input_margin)
            || $macro_target - $climbed > $after - $macro_target} {
            $buffer_input disconnect
            $buffer_input connect $previous
            estimate_parasitics -placement
            break
        }
        set source $parent
        set after $climbed
    }
    puts [format "sram clock lead: %s from %s%s, %.3f ns -> %.3f ns (wanted %.3f, inputs %.3f)" \
        [$inst getName] [$source getName] [expr {$far ? " through a second buffer" : ""}] \
        $before $after $macro_target $slack]
}

source [file join [file dirname [info script]] clock_unused.tcl]
