# The bands' trees differ in size, so their registers' mean arrivals differ
# after the tree is built. Each band that is early by more than half a
# buffer gets buffers in series in front of its root, until its mean comes
# within half a buffer of the latest band's.
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]
set step_master [[ord::get_db] findMaster sg13g2_buf_16]
set step_delay 0.12

proc band_registers {band_net} {
    # registers reached from the band's root through buffers and gates
    set found {}
    set nets [list $band_net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential] && [string match sg13g2_*df* [$master getName]]} {
                lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc band_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

set bands {}
foreach band {1 2 3 4} {
    set root [$block findInst clock_band_$band]
    if {$root eq "NULL"} {
        continue
    }
    set pins [band_registers [[$root findITerm X] getNet]]
    dict set bands $band [list $root $pins [band_mean $pins]]
}
set latest [tcl::mathfunc::max {*}[lmap {band entry} $bands {lindex $entry 2}]]

# two passes: the second takes the delay that the first pass's buffers gave
dict for {band entry} $bands {
    lassign $entry root pins mean
    set before $mean
    set added 0
    set delay $step_delay
    for {set pass 1} {$pass <= 2} {incr pass} {
        set steps [expr {int(($latest - $mean) / $delay + 0.5)}]
        for {set step 0} {$step < $steps} {incr step} {
            set input [$root findITerm A]
            lassign [$root getLocation] x y
            clock_buffer $step_master clock_band_${band}_step_$added clock_band_${band}_step_net_$added $x $y \
                [$input getNet] [list $input]
            incr added
        }
        if {$steps == 0} {
            break
        }
        estimate_parasitics -placement
        set mean [band_mean $pins]
        set delay [expr {($mean - $before) / $added}]
    }
    utl::info FLW 795 [format "clock_band_balance: band %s, %d registers at %.3f ns, %d buffers, now %.3f ns (latest %.3f)" \
        $band [llength $pins] $before $added $mean $latest]
}
