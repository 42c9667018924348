# links on the west and east edges within the strip, the rest on the north edge
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_rows $::env(STRIP_ROWS)
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strip_top [ord::dbu_to_microns [$core yMax]]
set strip_bottom [expr {$strip_top - $strip_rows * $row_height}]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set west [ports_matching {hdr_* tile_* req_*}]
set east [ports_matching {pix_*}]
set_io_pin_constraint -pin_names $west -region left:$strip_bottom-$strip_top
set_io_pin_constraint -pin_names $east -region right:$strip_bottom-$strip_top

set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact [concat $west $east] $name] < 0} {
        lappend north $name
    }
}
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set_io_pin_constraint -pin_names $north -region top:[expr {0.3 * $width}]-[expr {0.7 * $width}]
