# only the strip keeps rows: everything below its lowest row goes
set strip_rows $::env(STRIP_ROWS)
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_bottom [expr {[$core yMax] - $strip_rows * $row_height}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < $strip_bottom} {
        odb::dbRow_destroy $row
    }
}
