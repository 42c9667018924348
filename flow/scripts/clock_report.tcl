# clock tree and area of one level after the clock tree, in openroad; every
# line printed here is read back by scripts/clock_report.py, which fails on
# any other line
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {$::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    puts "parasitics $::env(REPORT_SPEF)"
} else {
    source $::env(REPORT_RC)
    estimate_parasitics -placement
    puts "parasitics estimate"
}

# insertion delay at the register clock pins, late rising edge; the
# partition's abstract makes u_core a register of the top, which is reported
# on its own below
set block [ord::get_db_block]
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
        lappend blocks [$inst getName]
    }
}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set flops {}
    foreach pin [all_registers -clock_pins -clock $clock_name -edge_triggered] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {[get_full_name [get_cells -of_objects $pin]] in $blocks} {
            continue
        } elseif {[string match RM_IHPSG13_* $cell]} {
            set sram([get_full_name [get_cells -of_objects $pin]]) $arrival
        } else {
            lappend flops $arrival
        }
    }
    if {![llength $flops]} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    puts [format "insertion %s %d %.3f %.3f %.3f %.3f" $clock_name [llength $flops] $low $mean $high [expr {$high - $low}]]
}

# each sram against the registers that capture its read data, found
# through at most four levels of buffers and logic
proc capture_clock_pins {drivers depth} {
    set found {}
    foreach net [get_nets -of_objects $drivers] {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
            if {[llength $clock_pin]} {
                lappend found {*}$clock_pin
            } elseif {$depth < 4} {
                lappend found {*}[capture_clock_pins [get_pins -of_objects $cell -filter "direction == output"] [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}
foreach macro [lsort [array names sram]] {
    set captures {}
    foreach pin [capture_clock_pins [get_pins $macro/A_DOUT*] 1] {
        if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend captures [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $captures]} {
        puts "sram $macro [format %.3f $sram($macro)] none"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    puts [format "sram %s %.3f %d %.3f %.3f" $macro $sram($macro) [llength $captures] $mean [expr {$mean - $sram($macro)}]]
}

# clock pin of each hardened block
foreach name $blocks {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            puts [format "block_clock %s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
}

# fanout of every clock net, antenna diodes aside as the sign-off counts
# fanout; the diodes at SRAM clock pins are counted apart
foreach db_net [sta::find_all_clk_nets] {
    set loads 0
    set diodes 0
    foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        } else {
            incr loads
        }
    }
    if {$diodes > 0} {
        puts "diodes [$db_net getName] $diodes"
    }
    foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    puts "fanout [$db_net getName] $loads"
}

# area of cells and macros, without fill, decap and antenna cells
set micron [$block getDbUnitsPerMicron]
set square [expr {double($micron) * $micron}]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        puts [format "macro %s %s %.1f" [$inst getName] [$master getName] [expr {$area / $square}]]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
puts [format "cells %.1f" [expr {$cell_area / $square}]]
puts [format "core %.1f" [expr {[$core dx] * [$core dy] / $square}]]
puts "done"
