# macro rows, from the placed macros: y range and x spans of each
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set rows {}
foreach box [lsort -integer -index 0 $boxes] {
    lassign $box low high west east
    if {[llength $rows] > 0 && $low <= [lindex $rows end 1] + 5 * $dbu} {
        lset rows end 1 [expr {max([lindex $rows end 1], $high)}]
        lset rows end 2 [concat [lindex $rows end 2] [list [list $west $east]]]
    } else {
        lappend rows [list $low $high [list [list $west $east]]]
    }
}
if {[llength $rows] != 3} {
    utl::error FLW 791 "clock_bands: [llength $rows] macro rows found, the floorplan has three"
}
set ::row23_bottom [lindex $rows 1 0]
set ::row23_top [lindex $rows 1 1]
set ::row45_bottom [lindex $rows 2 0]
set ::row45_top [lindex $rows 2 1]
set ::row45_east [tcl::mathfunc::max {*}[lmap span [lindex $rows 2 2] {lindex $span 1}]]

# a sink belongs to the band it sits in; the area east of rows 4 and 5 is
# band 4, and a sink in a channel goes to the nearer band
proc band_of {x y} {
    global row23_bottom row23_top row45_bottom row45_top row45_east
    set upper [expr {$x > $row45_east ? 4 : 2}]
    if {$y < $row23_bottom} {
        return 1
    } elseif {$y < $row23_top} {
        return [expr {$y - $row23_bottom < $row23_top - $y ? 1 : $upper}]
    } elseif {$x > $row45_east} {
        return 4
    } elseif {$y < $row45_bottom} {
        return 2
    } elseif {$y < $row45_top} {
        return [expr {$y - $row45_bottom < $row45_top - $y ? 2 : 3}]
    }
    return 3
}
