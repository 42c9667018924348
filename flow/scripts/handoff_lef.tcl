# abstract of the routed top, with each supply pinned at the chip's taps
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# taps from the [power] table of the sign-off configuration
set file [open $::env(HANDOFF_TAPS)]
set text [read $file]
close $file
set taps [dict create]
foreach {line net points} [regexp -all -inline -line {^sources\.(\w+)\s*=\s*(.*)$} $text] {
    foreach {point layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $points] {
        dict lappend taps $net [list $layer $x $y]
    }
}
if {[lsort [dict keys $taps]] ne {VDD VDD_DEC VSS}} {
    error "handoff_lef.tcl: taps for [dict keys $taps] in $::env(HANDOFF_TAPS), not VDD, VDD_DEC and VSS"
}

# Each tap becomes a square as wide as the strap under it. The straps stay
# in the abstract only as obstruction, so the chip connects at the taps that
# the IR drop analysis fed.
dict for {net points} $taps {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
        error "handoff_lef.tcl: $net is no supply port of [$block getName]"
    }
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set squares {}
    foreach point $points {
        lassign $point layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set found 0
        foreach strap $straps {
            lassign $strap strap_layer x1 y1 x2 y2
            if {$strap_layer ne $layer || $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
                continue
            }
            if {$x2 - $x1 >= $y2 - $y1} {
                set half [expr {($y2 - $y1) / 2}]
                set square [list [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
            } else {
                set half [expr {($x2 - $x1) / 2}]
                set square [list $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
            }
            set found 1
            break
        }
        if {!$found} {
            error "handoff_lef.tcl: tap of $net at $point lies on no $layer strap of $net"
        }
        lappend squares [list $layer {*}$square]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach square $squares {
        lassign $square layer x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
    }
    puts "handoff: $net pinned at [llength $squares] taps"
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
