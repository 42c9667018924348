# The tree builder's H-tree crosses the macro rows wherever its regions
# split, but rows 2 and 3 stand back to back and leave aligned channels only
# at x 894 to 935 and 1,719 to 1,759 um and at the core's ends. Branches that
# cross elsewhere are routed around the rows, so each band between the rows
# gets a tree of its own, and the builder is given the band nets and the
# gated nets (-clk_nets) so that it builds no tree across the rows. The area
# east of rows 4 and 5 is a band of its own (band 4): as part of band 2, its
# tree's upper buffers stood over rows 4 and 5 (Q5: clock_band_2_net 2.2 mm
# at global route).
#
# The trunk feeds bands 2 and 4 from a junction at the foot of the open area
# east of rows 4 and 5, and band 1 through the channel of rows 2 and 3
# nearest the clock pin, so that a single straight net crosses a macro row.
# Down the middle channel through rows 4 and 5, which the crossing signals
# fill, Q5's trunk net was routed 3.3 mm for 0.7 mm and made bands 1 and 2
# arrive 1.0 to 1.5 ns after band 3 at global route.
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

source [file join [file dirname [info script]] clock_rows.tcl]

# the channels through rows 2 and 3: x ranges that no macro of either row
# covers, away from the core's ends
set core [$block getCoreArea]
set middle_boxes [lmap box $boxes {
    if {[lindex $box 0] >= $::row23_bottom && [lindex $box 1] <= $::row23_top} { set box } else { continue }
}]
set cuts [list [$core xMin] [$core xMax]]
foreach box $middle_boxes {
    lappend cuts [lindex $box 2] [lindex $box 3]
}
set cuts [lsort -integer -unique $cuts]
set channels {}
for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
    set low [lindex $cuts $index]
    set high [lindex $cuts [expr {$index + 1}]]
    if {$low == [$core xMin] || $high == [$core xMax]} {
        continue
    }
    set free 1
    foreach box $middle_boxes {
        if {[lindex $box 2] < $high && [lindex $box 3] > $low} {
            set free 0
        }
    }
    if {$free} {
        lappend channels [expr {($low + $high) / 2}]
    }
}
if {$channels eq {}} {
    utl::error FLW 792 "clock_bands: no channel runs through rows 2 and 3"
}

# the clock's sinks: register and clock-gate pins, and the SRAMs' clock pins
set clock_net [[$block findBTerm clk] getNet]
set sinks {1 {} 2 {} 3 {} 4 {}}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [band_of $x $y] $iterm
}

lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] pin_box
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMin] - 10 * $dbu}]
set channel_x [lindex $channels 0]
foreach x $channels {
    if {abs($x - $pin_x) < abs($channel_x - $pin_x)} {
        set channel_x $x
    }
}

# trunk: a buffer at the pin, the junction, a buffer at the channel's upper
# mouth, and the root of each band's tree; band 3's root sits beside the pin
proc trunk_buffer {name x y input {loads {}}} {
    clock_buffer $::trunk_master $name ${name}_net $x $y $input $loads
}
set pin_net [trunk_buffer clock_trunk_pin $pin_x $pin_y $clock_net]
set junction_y [expr {$::row45_bottom - 10 * $dbu}]
set junction_x [expr {$::row45_east + 30 * $dbu}]
set junction_net [trunk_buffer clock_trunk_junction $junction_x $junction_y $pin_net]
set crossing_net [trunk_buffer clock_trunk_crossing $channel_x [expr {$::row23_top + 10 * $dbu}] $junction_net]
set roots [dict create \
    1 [list $channel_x [expr {$::row23_bottom - 20 * $dbu}] $crossing_net] \
    2 [list [expr {$::row45_east - 20 * $dbu}] $junction_y $junction_net] \
    3 [list [expr {$pin_x + 20 * $dbu}] $pin_y $pin_net] \
    4 [list [expr {$junction_x + 20 * $dbu}] $junction_y $junction_net]]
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
utl::info FLW 793 "clock_bands: band 1 fed through x [format %.1f [expr {double($channel_x) / $dbu}]] um, [llength $gated_nets] gated nets"
