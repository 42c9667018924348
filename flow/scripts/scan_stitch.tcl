# scan chains, stitched by location after the first placement
set chain_count $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# with SCAN_CLOCKS each clock port gets a chain of its own, else the chains
# take columns of equal length
set chain_clocks [expr {[info exists ::env(SCAN_CLOCKS)] ? $::env(SCAN_CLOCKS) : {}}]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        if {![$inst isPlaced]} {
            utl::error FLW 721 "[$inst getName] is not placed, so the chains can't follow the placement"
        }
        lappend flops $inst
    }
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# a flop whose output feeds exactly one other flop's data pin and nothing
# else (a synchronizer's first stage among them) is followed by that flop on
# the same clock, so the chain adds no load to its output and never ends on it
set follower {}
set followed {}
foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        lappend sinks $iterm
    }
    if {[llength $sinks] != 1} {
        continue
    }
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] eq "D" && [[$next getMaster] getName] in $scan_masters
        && $next ne $inst && ![dict exists $followed $next]
        && [clock_source [$inst findITerm CLK]] eq [clock_source [$next findITerm CLK]]} {
        dict set follower $inst $next
        dict set followed $next $inst
    }
}

# runs of followers travel as one unit, placed where their head is
set units {}
set seen {}
foreach inst $flops {
    if {[dict exists $followed $inst] || [dict exists $seen $inst]} {
        continue
    }
    set run {}
    set member $inst
    while {$member ne "" && ![dict exists $seen $member]} {
        lappend run $member
        dict set seen $member 1
        set member [expr {[dict exists $follower $member] ? [dict get $follower $member] : ""}]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $run]
}
# closed rings of followers have no head: break them anywhere
foreach inst $flops {
    if {![dict exists $seen $inst]} {
        set run {}
        set member $inst
        while {$member ne "" && ![dict exists $seen $member]} {
            lappend run $member
            dict set seen $member 1
            set member [expr {[dict exists $follower $member] ? [dict get $follower $member] : ""}]
        }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $run]
    }
}

if {[llength $chain_clocks]} {
    # one chain per clock, never mixing domains
    set columns {}
    set count 0
    foreach clock $chain_clocks {
        set column {}
        foreach unit $units {
            if {[clock_source [[lindex [lindex $unit 2] 0] findITerm CLK]] eq $clock} {
                lappend column $unit
                incr count [llength [lindex $unit 2]]
            }
        }
        lappend columns $column
    }
    if {$count != [llength $flops]} {
        utl::error FLW 724 "[expr {[llength $flops] - $count}] flops have no clock in SCAN_CLOCKS"
    }
} else {
    # equal shares of flops in columns from west to east
    set units [lsort -integer -index 0 $units]
    set share [expr {double([llength $flops]) / $chain_count}]
    set columns {}
    set column {}
    set count 0
    foreach unit $units {
        lappend column $unit
        incr count [llength [lindex $unit 2]]
        if {$count >= $share * ([llength $columns] + 1) && [llength $columns] < $chain_count - 1} {
            lappend columns $column
            set column {}
        }
    }
    lappend columns $column
}

# each chain runs south through the west half of its column and back north
# through the east half, so both ends lie near the pins on the north edge
proc serpentine {units from_north} {
    set stripe 20000
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {$from_north ? -($y / $stripe) : $y / $stripe}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set index $first_chain
foreach column $columns {
    set xs [lsort -integer [lmap unit $column {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $column {
        if {[lindex $unit 0] < $middle} {
            lappend west $unit
        } else {
            lappend east $unit
        }
    }
    set order {}
    foreach unit [concat [serpentine $west 1] [serpentine $east 0]] {
        lappend order {*}[lindex $unit 2]
    }

    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        utl::error FLW 722 "no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $input connect $net
    }
    foreach inst $order {
        reconnect [$inst findITerm SCD] $net
        set net [[$inst findITerm Q] getNet]
    }

    # the port was tied low in the rtl
    set tie [$output getNet]
    if {$tie ne "NULL"} {
        $output disconnect
        if {![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
    }
    $output connect $net
    utl::info FLW 723 "scan chain $index: [llength $order] flops"
    incr index
}
