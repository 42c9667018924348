# worst setup and hold slack from each source of the boundary-strength
# compare into left_far and top_far, for ECO 1's figures before and after
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(PATHS_SPEF)_$corner.spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(PATHS_MODE)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# final_mv is kept as the md_mv registers, after the ports that it drives
set sources {result u_mvp/result* final_mv u_mvp/md_mv* corner_mv u_mvp/corner_mv* left_list u_mvp/left_list* top_list u_mvp/top_list*}
set ends [get_pins {u_mvp/left_far*/D u_mvp/top_far*/D}]
if {[llength $ends] != 4} {
    error "eco1_paths.tcl: [llength $ends] D pins of left_far and top_far found, not 4"
}

set file [open $::env(PATHS_OUT) w]
foreach {source pattern} $sources {
    set starts [get_pins -quiet $pattern/CLK]
    if {$starts eq ""} {
        error "eco1_paths.tcl: no register matches $pattern"
    }
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -from $starts -to $ends -path_delay $delay -scenes $corner \
                           -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] == 0} {
                puts $file [format "%s %s %s %s none" $::env(PATHS_MODE) $source $corner $check]
                continue
            }
            set path [lindex $paths 0]
            puts $file [format "%s %s %s %s %.3f %s %s" $::env(PATHS_MODE) $source $corner $check \
                            [get_property $path slack] \
                            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $file
puts [exec cat $::env(PATHS_OUT)]
