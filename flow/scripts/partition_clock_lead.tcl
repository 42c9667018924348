# The partition's clock pin is fed so that its registers, at their mean
# insertion behind the pin (CORE_CLOCK_INSERTION, slow corner, from the
# routed partition), see the mean arrival of the strip's clk registers. The
# tree builder took the insertion of the views' longest clock path instead:
# T12 fed u_core/clk at 0.540 ns against the strip's 3.341 ns, 2.80 ns ahead
# where the partition's mean insertion is 2.173 ns, so the partition's
# registers ran 0.63 ns early.
if {![string is double -strict $::env(CORE_CLOCK_INSERTION)]} {
    utl::error FLW 780 "partition_clock_lead: CORE_CLOCK_INSERTION is '$::env(CORE_CLOCK_INSERTION)', not a number"
}
set block [ord::get_db_block]
set partition {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vdec_core"} {
        set partition $inst
    }
}
if {$partition eq {}} {
    utl::error FLW 781 "partition_clock_lead: no instance of vdec_core"
}
set clock_pin [$partition findITerm clk]
set pin_name [$partition getName]/clk
estimate_parasitics -placement

set arrivals {}
foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
    if {[get_full_name [get_cells -of_objects $pin]] ne [$partition getName]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set strip [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set wanted [expr {$strip - $::env(CORE_CLOCK_INSERTION)}]
set before [get_property [get_pins $pin_name] arrival_max_rise]
puts [format "partition clock lead: strip at %.3f ns, u_core/clk at %.3f ns, wanted at %.3f ns" $strip $before $wanted]
if {abs($before - $wanted) <= 0.1} {
    return
}

# the nearest net of the same clock whose driver arrives within 0.3 ns
# before the wanted time less a buffer
set buffer_delay 0.15
source [file join [file dirname [info script]] clock_nets.tcl]
set root [clock_root [$clock_pin getNet]]
lassign [$clock_pin getAvgXY] found pin_x pin_y
set best {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$clock_pin getNet] || [clock_root $net] ne $root} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival > $wanted - $buffer_delay
            || $arrival < $wanted - $buffer_delay - 0.3} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 2]} {
            set best [list $net $arrival $distance]
        }
    }
}
if {$best eq {}} {
    utl::error FLW 782 "partition_clock_lead: no clock net arrives within 0.3 ns before [format %.3f [expr {$wanted - $buffer_delay}]] ns"
}
lassign $best source arrival
clock_buffer [[ord::get_db] findMaster sg13g2_buf_16] partition_clock_lead partition_clock_lead_net \
    $pin_x $pin_y $source [list $clock_pin]
estimate_parasitics -placement
set after [get_property [get_pins $pin_name] arrival_max_rise]
puts [format "partition clock lead: u_core/clk from %s (%.3f ns), %.3f ns -> %.3f ns" [$source getName] $arrival $before $after]

source [file join [file dirname [info script]] clock_unused.tcl]
