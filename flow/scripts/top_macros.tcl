source [file join [file dirname [info script]] names.tcl]

# u_core fills the core below the strip, at its south-west corner
set block [ord::get_db_block]
set core [$block getCoreArea]
set partition [partition_instance $block top_macros]
place_macro -macro_name [$partition getName] -location [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]] -orientation R0 -exact
$partition setPlacementStatus FIRM

# the strip: its rows must start at least the gap above the partition
set strip_rows $::env(STRIP_ROWS)
set gap 10.0
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strip_bottom [expr {[ord::dbu_to_microns [$core yMax]] - $strip_rows * $row_height}]
set partition_top [ord::dbu_to_microns [[$partition getBBox] yMax]]
if {$strip_bottom - $partition_top < $gap} {
    utl::error FLW 732 "the strip starts [expr {$strip_bottom - $partition_top}] um above u_core, less than $gap"
}
if {$strip_rows * $row_height > 0.1 * [ord::dbu_to_microns [$core dy]]} {
    utl::error FLW 733 "the strip is taller than a tenth of the core"
}
