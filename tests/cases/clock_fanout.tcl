# a register clock pin moved from one leaf of the clock tree to a full leaf,
# which then drives nine sinks
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

set target ""
set donor ""
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set count [llength [sinks $net]]
    if {$target eq "" && $count == 8} {
        set target $net
    } elseif {$donor eq "" && $count >= 2} {
        set donor $net
    }
}
if {$target eq "" || $donor eq ""} {
    error "clock_fanout.tcl: no leaf net with eight sinks and another to take one from"
}

set moved [lindex [sinks $donor] 0]
$moved disconnect
$moved connect $target
puts "fanout 9 on [$target getName]"
write_db $::env(CASE_OUTPUT)
