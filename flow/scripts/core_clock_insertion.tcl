# mean clock arrival at the partition's registers from its clock pin, at the
# slow corner on the routed parasitics, for the top's partition clock lead
foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
}
read_db $::env(INSERTION_ODB)
read_spef $::env(INSERTION_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) flow
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

set arrivals {}
foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "core_clock_insertion.tcl: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
}
if {[llength $arrivals] < 1000} {
    error "core_clock_insertion.tcl: only [llength $arrivals] registers on clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $::env(INSERTION_OUT) w]
puts $file [format %.3f $mean]
close $file
puts [format "core clock insertion: %d registers, mean %.3f ns at the slow corner" [llength $arrivals] $mean]
