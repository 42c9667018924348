# rows stop a halo short of every macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# the gaps of each macro row are routing channels: no cell may sit in them,
# so the crossing nets find their tracks free at the channel mouths
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}

set widest_east 200000
dict for {span extents} $rows {
    lassign $span y_low y_high
    set x [$core xMin]
    foreach extent [lsort -integer -index 0 $extents] {
        lassign $extent x_low x_high
        if {$x_low > $x} {
            create_blockage -region [list [expr {$x / 1000.0}] [expr {$y_low / 1000.0}] [expr {$x_low / 1000.0}] [expr {$y_high / 1000.0}]]
        }
        set x $x_high
    }
    if {[$core xMax] - $x < $widest_east} {
        create_blockage -region [list [expr {$x / 1000.0}] [expr {$y_low / 1000.0}] [expr {[$core xMax] / 1000.0}] [expr {$y_high / 1000.0}]]
    }
}

# the channels keep no rows either, nor do the halo strips at their mouths,
# so no rail stands there without a metal4 strap
proc cut_rows_in {x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set sites_west [expr {($x_low - [$box xMin]) / $step}]
        set east_x [expr {$origin_x + (($x_high - $origin_x + $step - 1) / $step) * $step}]
        set sites_east [expr {([$box xMax] - $east_x) / $step}]
        odb::dbRow_destroy $row
        if {$sites_west > 0} {
            odb::dbRow_create $block "${name}_w" $site $origin_x $origin_y $orient HORIZONTAL $sites_west $step
        }
        if {$sites_east > 0} {
            odb::dbRow_create $block "${name}_e" $site $east_x $origin_y $orient HORIZONTAL $sites_east $step
        }
    }
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set margin [expr {round($halo_y * 1000)}]
    cut_rows_in [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]
}
