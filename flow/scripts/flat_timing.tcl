# one mode at one corner of both levels linked flat, in sta; every line
# printed here is read back by scripts/flat_timing.py, which fails on any
# other line
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vdec

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
read_spef -path u_core $::env(FLAT_CORE_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "flat_timing.tcl: no parasitic annotation report"
}
# drivers without loads (unused inputs, the tree's dummy loads) have nothing
# to annotate and are only counted
set unloaded 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
        continue
    }
    if {[string first / $driver] < 0} {
        set net [get_nets -quiet $driver]
    } else {
        set net [[get_pins $driver] net]
    }
    if {$net eq "NULL" || ![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        incr unloaded
    } else {
        puts "unannotated $driver"
    }
}
puts "unloaded $unloaded"

# constraints of the top
if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

# The top bounds the configuration crossing at the pins of u_core, which are
# no endpoints once the partition is linked in (sta warns 1551 for each).
# The bound of one clk period is set through the pins instead, from the
# strip's hclk registers to the partition's registers, and hold is left out
# there where the clocks are asynchronous, as the top's constraints do. Shift
# times hold through the pins to the partition's flops.
set cfg_pins [get_pins u_core/cfg_*]
if {![llength $cfg_pins]} {
    error "flat_timing.tcl: u_core has no cfg_* pins"
}
if {$::env(FLAT_MODE) ne "shift"} {
    set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -through $cfg_pins
    set_false_path -hold -through $cfg_pins
}

# slack and tns
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e6} {
        error "flat_timing.tcl: no $check path"
    }
    puts [format "%s %.3f %.3f" $check $worst [total_negative_slack -$side]]
}

# paths through the pins of u_core
set boundary [get_pins u_core/*]
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $paths]} {
        error "flat_timing.tcl: no $check path crosses u_core"
    }
    foreach path [lrange $paths 0 9] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set inside_start [string match u_core/* $start]
        set inside_end [string match u_core/* $end]
        if {$inside_start && $inside_end} {
            set way loop
        } elseif {$inside_start} {
            set way out
        } elseif {$inside_end} {
            set way in
        } else {
            set way through
        }
        puts [format "boundary %s %.3f %s %s %s" $check [get_property $path slack] $way $start $end]
    }
}

# clock arrival at the register clock pins of each level, late rising
# edge; before the tree the clocks are ideal and there is nothing to measure
if {$::env(FLAT_PROPAGATED)} {
    foreach clock {clk hclk} {
        set groups [dict create strip {} core {} sram {}]
        foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match RM_IHPSG13_* $cell]} {
                set group sram
            } elseif {[string match u_core/* [get_full_name $pin]]} {
                set group core
            } else {
                set group strip
            }
            dict lappend groups $group [get_property $pin arrival_max_rise]
        }
        dict for {group times} $groups {
            if {![llength $times]} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "arrival %s %s %d %.3f %.3f %.3f" $clock $group [llength $times] \
                      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
        }
    }
} else {
    puts "arrival ideal"
}

# paths for the record
sta::redirect_file_begin $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -through $boundary -group_path_count 3 -fields {cap slew fanout} -digits 3
report_checks -path_delay min -through $boundary -group_path_count 3 -fields {cap slew fanout} -digits 3
sta::redirect_file_end
puts "done"
