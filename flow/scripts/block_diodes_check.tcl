# Every gate at a hardened edge (block_diodes.tcl) has an antenna diode
# beside it, on the database BLOCK_DIODE_ODB. With BLOCK_DIODE_INSERT=1 the
# missing diodes are added and legalized first, as the flow adds them after
# the clock tree, and the result is checked the same way. A clock port whose
# tree is not built fails the check, unless BLOCK_DIODE_BEFORE_CTS=1 says
# that the database is from before the tree.
source [file join [file dirname [info script]] block_diodes.tcl]
read_db $::env(BLOCK_DIODE_ODB)
set block [ord::get_db_block]
if {[info exists ::env(BLOCK_DIODE_INSERT)] && $::env(BLOCK_DIODE_INSERT) eq "1"} {
    place_and_legalize_block_diodes $block
    check_placement
}
set before_cts [expr {[info exists ::env(BLOCK_DIODE_BEFORE_CTS)] && $::env(BLOCK_DIODE_BEFORE_CTS) eq "1"}]
set targets [block_diode_targets $block]
set reach [block_diode_reach]
set kinds [dict create macro_input 0 block_load 0 port_load 0]
set missing {}
set distances {}
foreach target $targets {
    lassign $target net iterm kind
    dict incr kinds $kind
    lassign [block_diode_pin_xy $iterm] x y
    set distance [block_diode_distance $net $x $y]
    if {$distance < 0 || $distance > $reach} {
        lappend missing [list $net $iterm $kind $x $y $distance]
    } else {
        lappend distances $distance
    }
}
set diodes 0
foreach inst [$block getInsts] {
    if {[block_diode_is_diode $inst]} {
        incr diodes
    }
}
puts "block-diodes: [llength $targets] gates at hardened edges\
    ([dict get $kinds macro_input] macro inputs, [dict get $kinds block_load] loads of hardened outputs,\
    [dict get $kinds port_load] loads of input ports), $diodes antenna diodes in [$block getName]"
if {[llength $distances] > 0} {
    set sorted [lsort -integer $distances]
    puts [format "block-diodes: pin to diode, median %.1f um, 95th percentile %.1f um, farthest %.1f um" \
        [ord::dbu_to_microns [lindex $sorted [expr {[llength $sorted] / 2}]]] \
        [ord::dbu_to_microns [lindex $sorted [expr {[llength $sorted] * 95 / 100}]]] \
        [ord::dbu_to_microns [lindex $sorted end]]]
}
set failed 0
if {[llength $::block_diode_unbuilt] > 0} {
    if {$before_cts} {
        puts "block-diodes: clock ports before their tree, left out: $::block_diode_unbuilt"
    } else {
        puts "block-diodes: FAIL, clock ports without a tree: $::block_diode_unbuilt"
        set failed 1
    }
}
if {[llength $targets] == 0} {
    puts "block-diodes: FAIL, no gate at a hardened edge found in [$block getName]"
    exit 1
}
if {[llength $missing] > 0} {
    foreach miss [lrange $missing 0 19] {
        lassign $miss net iterm kind x y distance
        set nearest [expr {$distance < 0 ? "none on the net" : [format "nearest %.1f um" [ord::dbu_to_microns $distance]]}]
        puts [format "block-diodes:   %s %s/%s on %s at (%.2f, %.2f): %s" $kind \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $nearest]
    }
    puts "block-diodes: FAIL, [llength $missing] of [llength $targets] gates without a diode within\
        [ord::dbu_to_microns $reach] um"
    exit 1
}
if {$failed} {
    exit 1
}
puts "block-diodes: PASS, each of [llength $targets] gates has a diode within [ord::dbu_to_microns $reach] um"
exit 0
