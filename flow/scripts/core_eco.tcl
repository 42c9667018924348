set start [clock seconds]
proc step {name} {
    puts "eco: $name at [expr {[clock seconds] - $::start}] s"
}

source [file join [file dirname [info script]] names.tcl]

# libraries and the routed partition
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics are extracted only in a session that reports: extraction
# rewrites every wire as one path with its pins, and the detailed router
# misreads such wires (DRT-1010, then hundreds of thousands of shorts in its
# first pass). The repairs read the SPEFs that the report of the same
# database wrote.
if {$::env(ECO_STEP) eq "report" && ![file exists $::env(ECO_SPEF)_slow.spef]} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::env(ECO_SPEF).spef

    # one extraction, with sign-off's capacitance scaling of 1.12 for the
    # slow corner and 0.88 for the fast one
    set file [open $::env(ECO_SPEF).spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "core_eco.tcl: no *C_UNIT 1 PF line in $::env(ECO_SPEF).spef"
        }
        set file [open $::env(ECO_SPEF)_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
    unset text scaled
    file delete $::env(ECO_SPEF).spef
    step extracted
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
step constrained

# worst slack, total negative slack and limit violations of each corner,
# for the check in flow.mk
if {$::env(ECO_STEP) eq "report"} {
    set file [open $::env(ECO_FIGURES) w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            puts $file [format "%s %s %s %.3f %.3f" $::env(ECO_MODE) $corner $check \
                [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
        foreach check {max_slew max_capacitance max_fanout} {
            sta::redirect_string_begin
            report_check_types -$check -violators -scenes $corner -format end
            set count [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]

            # -violators leaves out a pin that the worst-pin report marks as
            # violated: E11's A_DOUT[42] of UR3 at 64.5 fF against 64 fF,
            # which the stage counted clean and sign-off failed
            if {$count == 0} {
                sta::redirect_string_begin
                report_check_types -$check -scenes $corner -format end
                set count [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
            }
            puts $file "$::env(ECO_MODE) $corner $check $count"
        }
    }
    close $file
    puts [exec cat $::env(ECO_FIGURES)]
    exit
}
set_dont_use $::env(DONT_USE_CELLS)

# The variant's SDC is written from the constraints of this session, so
# that its reports and timing views follow the current constraint file and
# clock arrivals, not the copy that the flow expanded after the clock tree.
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# New nets have no parasitics until they are routed, so the repairs see a
# weak buffer drive its wire for free. E1 put buf_1 on long wires and its
# routed slack came out 1.9 ns below the repair's estimate.
set_dont_use $::env(ECO_DONT_USE)

# what each cell and net looked like before the repairs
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
step recorded

# Repairs, with global routing told which nets change. New nets have no
# parasitics until they are routed (EST-0027), so the resizer sees them as
# bare pins: hold repair keeps half a nanosecond of setup slack, because a
# delay cell that it puts at a driver then drives the driver's whole wire.
# Placement or global-route estimates for the changed nets alone stopped the
# repairs (GRT-0703, RSZ-0074).
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] sram_input_buffers.tcl]
step sram_input_buffers
source [file join [file dirname [info script]] port_buffers.tcl]
step port_buffers
source [file join [file dirname [info script]] limit_buffers.tcl]
step limit_buffers
source [file join [file dirname [info script]] clock_pin_buffers.tcl]
step clock_pin_buffers

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -match_cell_footprint -verbose
step repair_design

# Setup is repaired to a margin, since the routed wires of changed nets come
# out longer than the repair sees (E10 lost 16 ps at u_tmgr/write_enable[0]).
# Pin swaps are skipped: the extracted network keeps the old pins until the
# net is routed again, and E10's one swap turned -0.001 ns into -0.026 ns.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap \
    -match_cell_footprint -verbose {*}$::env(ECO_SETUP_ARGS)
step repair_setup

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.5 -match_cell_footprint -verbose \
    {*}$::env(ECO_HOLD_ARGS)
step repair_hold

# The repair leaves some hold misses, mostly at registers behind input ports
# whose clock arrives late. Each gets one delay cell at its pin where setup
# has room for it. E9 stacked three in one session on the estimate of wires
# not yet routed and lost setup once they were, so a further cell waits for
# the next round, which reads the routed wire.
set index 0
set pins {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
}
set inserted 0
foreach pin $pins {
    set load [get_pins -quiet $pin]
    if {$load eq ""} {
        # an output port: the delay cell goes in front of the buffer that
        # drives it (R9's round stopped on req_data[44] here)
        set inputs {}
        foreach iterm [[[$block findBTerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        lappend inputs [[$iterm getInst] getName]/[[$input getMTerm] getName]
                    }
                }
            }
        }
        if {[llength $inputs] != 1} {
            utl::warn FLW 751 "hold: $pin is driven by a cell with [llength $inputs] inputs, left alone"
            continue
        }
        set load [get_pins [lindex $inputs 0]]
    }
    if {[get_property $load slack_max] < 0.5} {
        continue
    }
    set index [free_index $block eco_hold_ eco_hold_net_ $index]
    insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $load \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr inserted
}
utl::info FLW 752 "hold: [llength $pins] endpoints below the margin, $inserted delay cells"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Only new and resized cells are legalized: every other cell is locked
# around the placer, so that its wiring stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The repairs split some nets at hardened edges: each gate there that has
# no antenna diode beside it gets one (block_diodes.tcl), legalized with
# the new and resized cells
source [file join [file dirname [info script]] block_diodes.tcl]
place_and_legalize_block_diodes $block
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
step placed

# nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name]} {
        continue
    }
    set changed [expr {[net_pins $net] ne [dict get $pins_before $name]}]
    foreach iterm [$net getITerms] {
        if {$changed} {
            break
        }
        set inst [$iterm getInst]
        set changed [expr {[cell_state $inst] ne [dict get $cells_before [$inst getName]]}]
    }
    if {$changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
utl::info FLW 750 "$rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
step global_route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
step detailed_route

# antennas, as the flow repairs them after detailed routing. The repair's
# own incremental route may overflow where the ECO's cells went; without
# -allow_congestion it then marks the guides congested and the detailed
# router refuses them (DRT-0352, seen on Q8's first ECO round after 13
# diodes), while the router itself clears such local overflow.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 20 -allow_congestion
    detailed_route {*}$route_args
    step "antenna round $round"
}

filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] supplies.tcl]
step filled

# cells and routing for the check
set added 0
set resized 0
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
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {[llength [lsearch -all -not [dict values $cells_before] sg13g2_fill_*]] - $kept}]
set drc [exec cat $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} $drc]
if {$violations == 0 && [string trim $drc] ne ""} {
    error "core_eco.tcl: no violation read in the router's report"
}
set file [open $::env(ECO_FIGURES) w]
puts $file "cells added $added"
puts $file "cells removed $removed"
puts $file "cells resized $resized"
puts $file "nets rerouted $rerouted"
puts $file "router violations $violations"
puts $file "antenna violations [check_antennas]"
puts $file "block diodes missing [llength [block_diodes_missing $block]]"
puts $file "design routed [design_is_routed -verbose]"
close $file
puts [exec cat $::env(ECO_FIGURES)]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
step written
