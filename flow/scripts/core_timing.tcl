# slow-corner timing of a placed vdec_core in one mode
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 3

# worst paths by rtl origin: one line for each pair of start and end scopes
proc scope {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    set cell [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
    set cut [string last / $cell]
    return [expr {$cut < 0 ? "(top)" : [string range $cell 0 [expr {$cut - 1}]]}]
}
set seen {}
set shown 0
puts "worst paths by origin"
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[scope $start] -> [scope $end]"
    if {[dict exists $seen $key]} {
        continue
    }
    dict set seen $key 1
    set levels [expr {[llength [get_property $path points]] / 2}]
    puts [format "%8.3f  %3d  %s  (%s -> %s)" [get_property $path slack] $levels $key [get_full_name $start] [get_full_name $end]]
    if {[incr shown] == 15} {
        break
    }
}

# worst path into each unit
set seen {}
puts "worst path into each unit"
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    set unit [lindex [split [get_full_name $end] /] 0]
    if {![string match u_* $unit]} {
        set unit "(top)"
    }
    if {[dict exists $seen $unit]} {
        continue
    }
    dict set seen $unit 1
    set start [get_property $path startpoint]
    puts [format "%8.3f  %-10s %s -> %s" [get_property $path slack] $unit [get_full_name $start] [get_full_name $end]]
}
