# every pin of vdec_core is on the north edge: the links of the west edge of
# vdec at the west end, the sample link at the east end, the rest between
set west_group {tile_* hdr_* req_*}
set middle_group {clk rst_n test_mode scan_en scan_in* scan_out* mbist_* cfg_* sts_*}
set east_group {pix_*}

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

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set west_end [expr {0.18 * $width}]
set east_start [expr {0.85 * $width}]

set_io_pin_constraint -pin_names [ports_matching $west_group] -region top:10-$west_end
set_io_pin_constraint -pin_names [ports_matching $middle_group] -region top:[expr {0.4 * $width}]-[expr {0.6 * $width}]
set_io_pin_constraint -pin_names [ports_matching $east_group] -region top:$east_start-[expr {$width - 10}]

# anything else still goes north
set grouped [ports_matching [concat $west_group $middle_group $east_group]]
set others {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $grouped [$bterm getName]] < 0} {
        lappend others [$bterm getName]
    }
}
if {[llength $others]} {
    set_io_pin_constraint -pin_names $others -region top:*
}
