# The tree builder's H-tree crosses the macro rows wherever its regions
# split, but rows 2 and 3 stand back to back and leave aligned channels only
# at x 894 to 935 and 1,719 to 1,759 um and at the core's ends. Branches that cross elsewhere are
# routed around the rows: R7's tree had 45 clock nets with detours of 100 um
# to 1.3 mm, and clknet_7_66__leaf_clk_regs came to 0.67 pF at global route
# against 0.19 pF estimated, 1.9 ns of skew into the interpolator. Each band
# between the rows therefore gets a tree of its own, fed by a trunk that
# runs down the aligned channel, and the builder is given the band nets and
# the gated nets (-clk_nets) so that it builds no tree across the rows.
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

source [file join [file dirname [info script]] clock_rows.tcl]

# the channel that runs through every row away from the core's edges: the
# widest x range that no macro of any row covers, the western one of equals
set core [$block getCoreArea]
set cuts [list [$core xMin] [$core xMax]]
foreach box $boxes {
    lappend cuts [lindex $box 2] [lindex $box 3]
}
set cuts [lsort -integer -unique $cuts]
set channel {}
for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
    set low [lindex $cuts $index]
    set high [lindex $cuts [expr {$index + 1}]]
    if {$low == [$core xMin] || $high == [$core xMax]} {
        continue
    }
    set free 1
    foreach box $boxes {
        if {[lindex $box 2] < $high && [lindex $box 3] > $low} {
            set free 0
        }
    }
    if {$free && ($channel eq {} || $high - $low > [lindex $channel 1] - [lindex $channel 0])} {
        set channel [list $low $high]
    }
}
if {$channel eq {}} {
    utl::error FLW 792 "clock_bands: no channel runs through every macro row"
}
set channel_x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]

# the clock's sinks: register and clock-gate pins, and the SRAMs' clock pins
set clock_net [[$block findBTerm clk] getNet]
set sinks {1 {} 2 {} 3 {}}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [band_of $x $y] $iterm
}

# trunk: a buffer at the pin, one at the channel's top, and the root of
# each band's tree; band 3's root sits beside the pin
lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] pin_box
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMin] - 10 * $dbu}]
proc trunk_buffer {name x y input {loads {}}} {
    clock_buffer $::trunk_master $name ${name}_net $x $y $input $loads
}
set pin_net [trunk_buffer clock_trunk_pin $pin_x $pin_y $clock_net]
set channel_net [trunk_buffer clock_trunk_channel $channel_x [expr {$::row45_top + 10 * $dbu}] $pin_net]
set roots [dict create \
    1 [list $channel_x [expr {$::row23_bottom - 20 * $dbu}] $channel_net] \
    2 [list $channel_x [expr {$::row23_top + 20 * $dbu}] $channel_net] \
    3 [list [expr {$pin_x + 20 * $dbu}] $pin_y $pin_net]]
set band_nets {}
set ::clock_band_sites {}
dict for {band root} $roots {
    if {[llength [dict get $sinks $band]] == 0} {
        continue
    }
    lassign $root x y input
    set net [trunk_buffer clock_band_$band $x $y $input [dict get $sinks $band]]
    dict set ::clock_band_sites clock_band_$band [list $x $y]
    lappend band_nets [$net getName]
    utl::info FLW 790 "clock_bands: band $band, [llength [dict get $sinks $band]] sinks on [$net getName]"
}

# the gated clocks, whose trees the builder then builds behind their gates
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}
# the builder splits the list on spaces and takes each word as a name
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $band_nets $gated_nets] " "]}"
utl::info FLW 793 "clock_bands: trunk down x [format %.1f [expr {double($channel_x) / $dbu}]] um, [llength $gated_nets] gated nets"
