# sram rows of vdec_core, south to north: orientation and macros west to east
# (R0 puts the pins on the south edge, MX on the north edge)
set macro_rows {
    {MX {tb0 tb1 tb2}}
    {R0 {tb3 res uf0 uf1}}
    {MX {ur0 ur1 ur2}}
    {R0 {ur3 ur4}}
    {MX {nv0 nv1}}
}

# band 1 lies between rows 1 and 2 and band 2 between rows 3 and 4; band 3
# takes what is left under the north edge
set band_heights [list 1 $::env(BAND1_HEIGHT) 3 $::env(BAND2_HEIGHT)]
set west_channel 100.0
# Rows 4 and 5 are crossed only at the west channel and between their two
# macros, and the vector predictor, which spans bands 2 and 3, sends about
# 500 nets across them. With a 40 um channel the global route took such nets
# round the rows (Q6: u_mvp/difference_x[14], 285 um placed, routed through
# band 1 and the channel at x 1,719 um, 3.7 ns of wire delay), so these rows
# keep a wider channel between their macros.
set row_channels [list 40.0 40.0 40.0 $::env(ROWS45_CHANNEL) $::env(ROWS45_CHANNEL)]

# Back-to-back rows keep a small gap, since the supply pins of different
# macros do not line up: at x = 302 um the 256x48 macro's Metal4 VDD! pin
# overlaps the 256x64 macro's VSS! pin by 0.1 um, and abutted they short.
set stack_gap 2.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# a macro is known by its wrapper instance name and its master
proc find_macro {key} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp "(^|\[/.\])u_${key}(\[/.\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 701 "macro u_$key matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Back-to-back rows only let a wire through where both rows leave a channel.
# A macro therefore starts no further west than the macro of the same place
# in its partner row, so that each channel of the row of narrower macros
# takes in the partner's channel: a crossing net otherwise jogged over UF0
# between unaligned channels, where the row leaves no horizontal track.
set partners {2 3 3 2 4 5 5 4}

proc row_starts {keys x0 channel grid_x grid_step partner_starts} {
    set starts {}
    set x $x0
    set index 0
    foreach key $keys {
        if {$index < [llength $partner_starts]} {
            set x [expr {max($x, [lindex $partner_starts $index])}]
        }
        lappend starts $x
        set width [ord::dbu_to_microns [[[find_macro $key] getMaster] getWidth]]
        set x [snap_up [expr {$x + $width + $channel}] $grid_x $grid_step]
        incr index
    }
    return $starts
}

set west_x [snap_up [expr {$core_x + $west_channel}] $core_x $site_width]
set free_starts {}
foreach row $macro_rows channel $row_channels {
    lappend free_starts [row_starts [lindex $row 1] $west_x $channel $core_x $site_width {}]
}

set placed {}
set y $core_y
set row_index 0
foreach row $macro_rows {
    lassign $row orientation keys
    incr row_index
    set partner_starts {}
    if {[dict exists $partners $row_index]} {
        set partner_starts [lindex $free_starts [expr {[dict get $partners $row_index] - 1}]]
    }
    set starts [row_starts $keys $west_x [lindex $row_channels [expr {$row_index - 1}]] $core_x $site_width \
        $partner_starts]
    if {[dict exists $band_heights [expr {$row_index - 1}]]} {
        set y [snap_up [expr {$y + [dict get $band_heights [expr {$row_index - 1}]]}] $core_y $row_height]
    } elseif {$row_index > 1} {
        set y [expr {$y + $stack_gap}]
    }
    set height 0.0
    foreach key $keys x $starts {
        set inst [find_macro $key]
        set master [$inst getMaster]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed $inst
        set height [expr {max($height, [ord::dbu_to_microns [$master getHeight]])}]
    }
    set y [expr {$y + $height}]
}

# every macro of the netlist belongs to a row
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch $placed $inst] < 0} {
        utl::error FLW 702 "macro [$inst getName] has no place in the rows"
    }
}
if {$y > [ord::dbu_to_microns [$core yMax]]} {
    utl::error FLW 703 "macro rows end at $y, above the core"
}
