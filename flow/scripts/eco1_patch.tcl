set start [clock seconds]
proc step {name} {
    puts "eco1: $name at [expr {[clock seconds] - $::start}] s"
}

# Flat names of the database keep their brackets escaped, while the patch
# names them as the netlist does.
proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco1_patch.tcl: no net $name"
}
proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco1_patch.tcl: no instance $name"
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

# Parasitics: the start's extraction for every net that the ECO leaves
# alone, and the estimate of the present placement or global route for the
# rest. read_spef drops every parasitic that a session had, estimates too,
# so both go into one file a corner. The estimate takes the extraction's
# capacitance scale (sign-off's 1.12 and 0.88), since global route read 0.38
# ns better than the extraction on a changed path without it. Its
# resistance is in kiloohms. Coupling to a dropped net or a removed cell's
# pin is kept as capacitance to ground.
proc kept_spef {corner} {
    set kept $::env(ECO1_WORK_DIR)/kept_$corner.spef
    if {[file exists $kept]} {
        return $kept
    }
    set in [open $::env(ECO1_SPEF)_$corner.spef]
    set out [open $kept w]
    set ids {}
    set gone {}
    set skip 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
            if {[dict exists $::touched $name]} {
                dict set ids "*$id" 1
                dict set gone "*$id" 1
            } elseif {[dict exists $::removed $name]} {
                dict set gone "*$id" 1
            }
        } elseif {[regexp {^\*D_NET (\S+) } $line -> id]} {
            set skip [dict exists $ids $id]
            incr dropped $skip
        }
        if {!$skip && [regexp {^(\d+) ((\*\d+):\S+) ((\*\d+):\S+) (\S+)$} $line -> index first first_id second second_id value]} {
            if {[dict exists $gone $first_id]} {
                set line "$index $second $value"
            } elseif {[dict exists $gone $second_id]} {
                set line "$index $first $value"
            }
        }
        if {!$skip} {
            puts $out $line
        }
        if {$skip && $line eq "*END"} {
            set skip 0
        }
    }
    close $in
    close $out
    if {$dropped != [dict size $::touched]} {
        error "eco1_patch.tcl: $dropped of [dict size $::touched] touched nets found in $::env(ECO1_SPEF)_$corner.spef"
    }
    return $kept
}
proc read_mixed_spef {kind} {
    set estimate $::env(ECO1_WORK_DIR)/estimate_$kind
    estimate_parasitics -$kind -spef_file $estimate.spef
    foreach corner {slow fast} {
        set kept [kept_spef $corner]
        set mixed $::env(ECO1_WORK_DIR)/mixed_${kind}_$corner.spef
        file copy -force $kept $mixed
        set out [open $mixed a]
        set in [open ${estimate}_$corner.spef]
        set take 0
        set taken 0
        set section ""
        set units ""
        while {[gets $in line] >= 0} {
            if {[regexp {^\*(C_UNIT|R_UNIT) } $line]} {
                lappend units $line
            } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
                set take [expr {[dict exists $::touched $name] || ![dict exists $::pins_before $name]}]
                if {$take} {
                    incr taken
                    puts $out $line
                }
                continue
            }
            if {!$take} {
                continue
            }
            if {[string index $line 0] eq "*"} {
                set section $line
            } elseif {$section eq "*RES" && [regexp {^(.*) (\S+)$} $line -> head value]} {
                set line "$head [expr {$value * 1000.0}]"
            }
            puts $out $line
            if {$line eq "*END"} {
                set take 0
            }
        }
        close $in
        close $out
        if {$units ne {{*C_UNIT 1 PF} {*R_UNIT 1 KOHM}}} {
            error "eco1_patch.tcl: units of ${estimate}_$corner.spef are $units"
        }
        read_spef -corner $corner $mixed
        utl::info FLW 763 "$corner: $taken nets from the $kind estimate, the rest extracted"
    }
}

# libraries and the start database
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO1_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(ECO1_DONT_USE)

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
step "global route loaded"

# the start, without fill
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# the patch: new gates and nets, the D pins of the changed registers, and
# the gates left without a load
set changed_pins {}
source $::env(ECO1_PATCH)
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend added $inst
    }
}
set touched [dict create]
foreach name [dict keys $pins_before] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne [dict get $pins_before $name]} {
        dict set touched $name 1
    }
}
utl::info FLW 760 "[llength $added] cells added, [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}] removed, [dict size $touched] nets of the start touched"
step patched

# New cells go to the mean of the drivers of their inputs and the loads of
# their outputs, start cells and new ones alike, repeated until the chains of
# new cells settle between their start neighbours. A first pass counts only
# start cells.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"
                || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                continue
            }
            set box [$cell getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return $points
}
proc move_to_mean {inst points} {
    set x 0
    set y 0
    foreach {px py} $points {
        incr x $px
        incr y $py
    }
    set count [expr {[llength $points] / 2}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
}
set first {}
foreach inst $added {
    lappend first $inst [neighbours $inst]
}
set center {}
foreach {inst points} $first {
    lappend center {*}$points
}
foreach {inst points} $first {
    move_to_mean $inst [expr {[llength $points] ? $points : $center}]
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $added {
        move_to_mean $inst [neighbours $inst]
    }
}

# Start cells are locked around the legalizer, so that only new and
# resized cells move.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
            && [dict get $::cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize
step placed

# timing: the extraction for untouched nets, estimates for the rest
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) flow
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
set removed [dict create]
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        dict set removed $name 1
    }
}
read_mixed_spef placement
set ends [get_pins $changed_pins]
if {[llength $ends] != [llength $changed_pins]} {
    error "eco1_patch.tcl: [llength $ends] of the [llength $changed_pins] changed register pins found"
}
report_checks -to $ends -path_delay max -group_path_count 4 -fields {capacitance slew fanout} -digits 3
report_checks -to $ends -path_delay min -group_path_count 4 -digits 3
step "timed at placement"

# Repairs buffer new nets, size new cells, and may size the start's gates in
# the fan-in of the changed registers, whose subtractor and list
# multiplexers now feed a deeper compare. At placement they may also buffer
# the start nets that the patch gave new loads; at global route such a net
# stopped the repair (RSZ-0074, no tree from its global route), so there it
# stays as it is. Every other start cell and net is dont_touch meanwhile,
# and the flags that the start had come back after.
set sizable [dict create]
set todo {}
foreach pin $changed_pins {
    lappend todo [[find_inst [file dirname $pin]] findITerm [file tail $pin]]
}
while {[llength $todo] > 0} {
    set iterm [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $sizable [$inst getName]]
            || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        dict set sizable [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend todo $input
            }
        }
    }
}
utl::info FLW 764 "[dict size $sizable] cells in the fan-in of the changed registers may be sized"

proc repair_new {buffer_touched} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name] && ![dict exists $::sizable $name] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[dict exists $::pins_before $name] && !($buffer_touched && [dict exists $::touched $name])
            && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin $::env(ECO1_SLEW_MARGIN) -cap_margin $::env(ECO1_CAP_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN) -setup_margin $::env(ECO1_SETUP_MARGIN) -verbose
    foreach object $held {
        $object setDoNotTouch 0
    }
    legalize
}

# Nets whose pins changed, or whose cells moved, lose their wires.
proc changed_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set changed [expr {![dict exists $::pins_before $name] || [net_pins $net] ne [dict get $::pins_before $name]}]
        foreach iterm [$net getITerms] {
            if {$changed} {
                break
            }
            set inst [$iterm getInst]
            set changed [expr {[cell_state $inst] ne [dict get $::cells_before [$inst getName]]}]
        }
        if {$changed} {
            lappend nets $net
        }
    }
    return $nets
}
proc route_changed {} {
    foreach net [changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
}

repair_new 1
read_mixed_spef placement
report_checks -to $ends -path_delay max -group_path_count 4 -fields {capacitance slew fanout} -digits 3
step "repaired at placement"
route_changed
step "global route"

# a second repair on the estimate of the global route
read_mixed_spef global_routing
report_checks -to $ends -path_delay max -group_path_count 4 -fields {capacitance slew fanout} -digits 3
global_route -start_incremental
repair_new 0
route_changed
set rerouted [llength [changed_nets]]
utl::info FLW 761 "$rerouted nets routed again"
step "repaired at global route"

# Judged at global route: the changed registers must meet setup and hold
# with routed estimates on the changed nets, or detailed routing is not
# started.
read_mixed_spef global_routing
report_checks -to $ends -path_delay max -group_path_count 4 -fields {capacitance slew fanout} -digits 3
report_checks -to $ends -path_delay min -group_path_count 4 -digits 3
set judged {}
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -to $ends -path_delay $delay -scenes $corner] 0]
        set slack [get_property $path slack]
        lappend judged "$corner $check $slack"
        if {$slack < 0} {
            error "eco1_patch.tcl: $corner $check slack $slack ns at [get_full_name [get_property $path endpoint]] at global route"
        }
    }
}
utl::info FLW 762 "changed registers at global route: [join $judged {, }]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
step "detailed route"
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
    step "antenna round $round"
}

filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] supplies.tcl]
step filled

# figures of the stage
set added 0
set resized {}
set moved {}
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    incr kept
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
set drc [exec cat $::env(REPORTS_DIR)/eco1_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} $drc]
if {$violations == 0 && [string trim $drc] ne ""} {
    error "eco1_patch.tcl: no violation read in the router's report"
}
set file [open $::env(ECO1_FIGURES) w]
puts $file "cells added $added"
puts $file "cells removed [expr {[dict size $cells_before] - $kept}]"
puts $file "cells resized [llength $resized] $resized"
puts $file "cells moved [llength $moved] $moved"
puts $file "nets rerouted $rerouted"
puts $file "router violations $violations"
puts $file "antenna violations [check_antennas]"
puts $file "design routed [design_is_routed -verbose]"
close $file
puts [exec cat $::env(ECO1_FIGURES)]

write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
step written
