# The placer leaves an input's buffer between the port and its loads, so
# the port's weak outside driver drives a long wire: tile_last reached its
# buffer through 0.52 pF. Each input buffer further than PORT_BUFFER_REACH
# from its pin moves next to the pin, and its own strong drive then takes
# the wire, so a smaller buffer becomes a buf_8 there. Output buffers stay,
# since their drivers inside are not sized for the wire.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(PORT_BUFFER_REACH)]
set core [$block getCoreArea]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    # the buffer, and the antenna diodes that go with it
    set cells {}
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_antennanp"} {
            lappend diodes $inst
        } else {
            lappend cells $inst
        }
    }
    if {[llength $cells] != 1} {
        continue
    }
    set buffer [lindex $cells 0]
    if {![string match {sg13g2_buf_*} [[$buffer getMaster] getName]] || [$buffer isFixed]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        continue
    }
    set box [$buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
        continue
    }
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
    foreach inst [concat $buffer $diodes] {
        $inst setLocation $x $y
    }
    if {[[$buffer getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $buffer swapMaster $strong
    }
    incr moved
}
utl::info FLW 754 "$moved port buffers moved to their pins"
