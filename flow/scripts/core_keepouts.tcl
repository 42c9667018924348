# rows stop a halo short of every macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# the gaps of each macro row are routing channels: no cell may sit in them,
# so the crossing nets find their tracks free at the channel mouths
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}

proc block_channel {x_low y_low x_high y_high} {
    upvar dbu dbu
    create_blockage -region [list [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
                                 [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}]]
}

# a gap of less than 200 um between a row's last macro and the east edge
# counts as a channel too
set east_limit [expr {200 * $dbu}]
dict for {span extents} $rows {
    lassign $span y_low y_high
    set x [$core xMin]
    foreach extent [lsort -integer -index 0 $extents] {
        lassign $extent x_low x_high
        if {$x_low > $x} {
            block_channel $x $y_low $x_low $y_high
        }
        set x $x_high
    }
    if {[$core xMax] - $x < $east_limit} {
        block_channel $x $y_low [$core xMax] $y_high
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
    set margin [expr {round($halo_y * $dbu)}]
    cut_rows_in [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]
}
