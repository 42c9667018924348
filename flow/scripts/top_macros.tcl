# u_core fills the core below the strip, at its south-west corner
set block [ord::get_db_block]
set core [$block getCoreArea]
set partition {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vdec_core"} {
        lappend partition $inst
    }
}
if {[llength $partition] != 1} {
    utl::error FLW 731 "found [llength $partition] instances of vdec_core"
}
set partition [lindex $partition 0]
place_macro -macro_name [$partition getName] -location [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}]] -orientation R0 -exact
$partition setPlacementStatus FIRM

# the strip: its rows must start at least the gap above the partition
set strip_rows 34
set gap 10.0
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0}]
set strip_bottom [expr {([$core yMax] / 1000.0) - $strip_rows * $row_height}]
set partition_top [expr {[[$partition getBBox] yMax] / 1000.0}]
if {$strip_bottom - $partition_top < $gap} {
    utl::error FLW 732 "the strip starts [expr {$strip_bottom - $partition_top}] um above u_core, less than $gap"
}
if {$strip_rows * $row_height > 0.1 * ([$core dy] / 1000.0)} {
    utl::error FLW 733 "the strip is taller than a tenth of the core"
}
