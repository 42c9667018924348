# timing view of the routed top, one corner a session, so that the fast
# view keeps its own delays
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set model $::env(HANDOFF_SCRATCH)/vdec_$::env(HANDOFF_CORNER)_model.lib
write_timing_model $model

# The model's min and max clock tree paths did not follow the latency that
# the timer reports (at fast both were the 0.22 ns to u_core/clk, against
# 1.49 ns at the strip's registers), so the header gives the timer's figures.
set latencies {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    sta::redirect_string_begin
    report_clock_latency -clock $name -include_internal_latency
    set report [sta::redirect_string_end]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $report -> early late]} {
        error "handoff_liberty.tcl: no latency of $name in report_clock_latency"
    }
    lappend latencies "$name $early to $late ns"
}
puts "handoff: clock latency [join $latencies {, }]"

# supply of each port, from the cells on its net: every cell of the strip
# is on VDD and VSS, u_core on VDD_DEC and VSS
set block [ord::get_db_block]
set power [dict create]
set ground [dict create]
set unloaded {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_ports $name
        continue
    }
    set supplies {POWER {} GROUND {}}
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            foreach pin [[$iterm getInst] getITerms] {
                set type [$pin getSigType]
                if {$type ni {POWER GROUND}} {
                    continue
                }
                if {[$pin getNet] eq "NULL"} {
                    error "handoff_liberty.tcl: [[$pin getInst] getName]/[[$pin getMTerm] getName] has no supply net"
                }
                dict lappend supplies $type [[$pin getNet] getName]
            }
        }
    }
    set powers [lsort -unique [dict get $supplies POWER]]
    set grounds [lsort -unique [dict get $supplies GROUND]]
    if {$powers eq "" && $grounds eq ""} {
        # a port that reaches no cell is only metal at the strip's edge
        lappend unloaded $name
        set powers VDD
        set grounds VSS
    }
    if {[llength $powers] != 1 || [llength $grounds] != 1} {
        error "handoff_liberty.tcl: port $name reaches cells on $powers and $grounds"
    }
    dict set power $name $powers
    dict set ground $name $grounds
}
if {[lsort $supply_ports] ne {VDD VDD_DEC VSS}} {
    error "handoff_liberty.tcl: supply ports $supply_ports, not VDD, VDD_DEC and VSS"
}
set related {}
set supplies [concat [dict values $power] [dict values $ground]]
foreach supply [lsort -unique $supplies] {
    lappend related "$supply [llength [lsearch -all $supplies $supply]]"
}
puts "handoff: ports related to [join $related {, }]"
if {[llength $unloaded]} {
    puts "handoff: ports on no cell, given VDD and VSS: [join $unloaded { }]"
}

set file [open $model]
set lines [split [read $file] \n]
close $file

# pins without arcs, such as those held by case analysis in this mode
set arcs [dict create]
foreach line $lines {
    if {[regexp {^\s*pin\s*\("?([^")]+)"?\)\s*\{} $line -> name] && $name ni $supply_ports} {
        set pin $name
        dict set arcs $pin 0
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
        dict incr arcs $pin
    }
}
set bare [dict keys [dict filter $arcs value 0]]

# header, with long lists broken into lines
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 96} {
            lappend lines $line
            set line "  $word"
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    return $lines
}
set corner $::env(HANDOFF_CORNER)
set header [list \
    "vdec at the $corner corner, written by OpenROAD write_timing_model in the mode $::env(HANDOFF_MODE)" \
    "from the routed top [file tail $::env(HANDOFF_ODB)] with its extraction [file tail $::env(HANDOFF_SPEF)]," \
    "with clocks propagated and the sign-off drivers and loads of that mode." \
    "It rests on these models:" \
    "  standard cells: [file tail [lindex $::env(HANDOFF_LIBS) 0]]" \
    "  partition vdec_core: [file tail $::env(HANDOFF_CORE_LIB)], its own view at this corner, written" \
    "    from its final database on the flow's extraction without the corner's capacitance scaling" \
    "  SRAMs inside the partition's view:"]
foreach lib $::env(HANDOFF_SRAM_LIBS) {
    lappend header "    [file tail $lib]"
}
if {$corner eq "typ"} {
    lappend header \
        "Every figure in this file is an estimate, since the specification's timing targets" \
        "stand at the slow and fast corners only."
}
lappend header \
    "Clock latency at the registers, rising, the partition's own insertion included:" \
    "  [join $latencies {, }]." \
    "The min_clock_tree_path and max_clock_tree_path arcs are write_timing_model's own and" \
    "do not follow these figures." \
    "Related supplies follow the cells on each port's net: [join $related {, }] ports." \
    "VDD_DEC feeds the partition alone and may be off (see vdec.upf)."
if {[llength $unloaded]} {
    lappend header {*}[wrap "Ports that reach no cell, given VDD and VSS: [join $unloaded { }]."]
}
if {[llength $bare]} {
    lappend header {*}[wrap "Pins without arcs in this mode: [join $bare { }]."]
}

set text {}
set cells 0
set skip 0
foreach line $lines {
    # the model writes each supply port as a plain input, which the pg_pin
    # groups replace
    if {!$skip && [regexp {^\s*pin\s*\("?([^")]+)"?\)\s*\{} $line -> name] && $name in $supply_ports} {
        set skip 1
        set depth 0
    }
    if {$skip} {
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth <= 0} {
            set skip 0
        }
        continue
    }
    if {[regexp {^library \(} $line]} {
        lappend text "/*"
        foreach comment $header {
            lappend text " * $comment"
        }
        lappend text " */"
    }
    if {[regexp {^(\s*area\s*:\s*[0-9.]+)\s*$} $line -> area]} {
        set line "$area;"
    }
    lappend text $line
    if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage]} {
        lappend text "${indent}voltage_map (VDD, $voltage);"
        lappend text "${indent}voltage_map (VDD_DEC, $voltage);"
        lappend text "${indent}voltage_map (VSS, 0.0);"
    }
    if {[regexp {^(\s*)cell\s*\("?vdec"?\)\s*\{} $line -> indent]} {
        incr cells
        foreach {supply type} {VDD primary_power VDD_DEC primary_power VSS primary_ground} {
            lappend text "$indent  pg_pin ($supply) {"
            lappend text "$indent    voltage_name : $supply;"
            lappend text "$indent    pg_type : $type;"
            lappend text "$indent  }"
        }
    }
    if {[regexp {^(\s*)pin\s*\("?([^")]+)"?\)\s*\{} $line -> indent name]} {
        if {![dict exists $power $name]} {
            error "handoff_liberty.tcl: pin $name of the model is no port of the database"
        }
        lappend text "$indent  related_power_pin : [dict get $power $name];"
        lappend text "$indent  related_ground_pin : [dict get $ground $name];"
    }
}
if {$cells != 1} {
    error "handoff_liberty.tcl: $cells cell groups vdec in $model"
}
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file [join $text \n]
close $file
puts "handoff: wrote $::env(HANDOFF_OUT)"
