# Slew, capacitance and fanout misses at the slow corner, read on the routed
# database's own parasitics. repair_design cannot mend them here: a net that
# it touches loses its extracted wire and then looks free (EST-0027), and its
# rebuffering of long routed nets fails (RSZ-0075). Each missing driver is
# therefore sized up within its footprint where a larger cell takes the
# load, or else hands its loads to buffers placed beside it, built in odb.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(LIMIT_BUFFER)]
set ::scene [sta::find_scene slow]

# footprint, area and output limits (fF) of the standard cells
set limits [dict create]
set footprints [dict create]
set areas [dict create]
# The ECO also holds the SRAMs' outputs to their limit with the margin:
# E11's sign-off found A_DOUT[42] of UR3 at 64.52 fF against 64 fF, which
# the ECO's extraction put at 65 fF and its report of violators left out.
set macro_limits [expr {[info exists ::env(LIMIT_MACROS)] && $::env(LIMIT_MACROS)}]
foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *stdcell* [file tail $lib]]
        && !($macro_limits && [string match RM_IHPSG13_* [file tail $lib]])} {
        continue
    }
    set file [open $lib]
    set cell ""
    set pin ""
    set default 0
    while {[gets $file line] >= 0} {
        if {[regexp {default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
            set default [expr {$value * 1e3}]
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        } elseif {[regexp {^\s*cell_footprint\s*:\s*"?([^";]+)"?} $line -> value]} {
            dict lappend footprints $value $cell
        } elseif {[regexp {^\s*area\s*:\s*([0-9.]+)} $line -> value] && $cell ne ""} {
            dict set areas $cell $value
        } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\[]+)} $line -> pin]} {
            # a macro's bus carries the limit of all its bits
            # a scan flop's test_cell repeats its pins without limits
            if {![dict exists $limits $cell/$pin]} {
                dict set limits $cell/$pin $default
            }
        } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
            dict set limits $cell/$pin [expr {$value * 1e3}]
        }
    }
    close $file
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc net_load {net} {
    expr {[sta::Net_capacitance [sta::find_net [$net getName]] $::scene max] * 1e15}
}

# Every driver within LIMIT_MARGIN of its capacitance limit, so that a net
# just under the limit before extraction does not miss after, and every
# delay cell that drives more than LIMIT_DELAY_LOAD on a path with less than
# LIMIT_DELAY_SLACK of setup: a hold repair's delay cell on a long wire cost
# a register path 2 ns. The hold repair that follows restores the hold of
# those paths at their end points.
set drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set key [[[$driver getInst] getMaster] getName]/[regsub {\[.*} [[$driver getMTerm] getName] {}]
    if {![dict exists $limits $key]} {
        continue
    }
    set load [net_load $net]
    if {$load > (1.0 - $::env(LIMIT_MARGIN)) * [dict get $limits $key]
        || ([string match sg13g2_dlygate* $key] && $load > $::env(LIMIT_DELAY_LOAD)
            && [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
               < $::env(LIMIT_DELAY_SLACK))} {
        dict set drivers [$net getName] [list $driver "" $net]
    }
}

# and the slew and fanout misses, and the macros' pins over their limits
proc violating_pins {check} {
    sta::redirect_string_begin
    report_check_types -$check -violators -scenes slow -format end
    set pins {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
foreach check {max_slew max_capacitance max_fanout} {
    foreach name [violating_pins $check] {
        # a port's own miss comes with its driver's
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"} {
            error "limit_buffers.tcl: no pin $name in the database"
        }
        # clock nets belong to the tree: R10 and R12 put a buf_4 after the
        # trunk's buffer, and R12's setup repair then read -1.2 ns
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [set driver [net_driver $net]] eq "NULL"} {
            continue
        }
        dict set drivers [$net getName] [list $driver $check $net]
    }
}

set sized 0
set inserted 0
set index 0
dict for {name entry} $drivers {
    lassign $entry driver check net
    set inst [$driver getInst]
    set master [$inst getMaster]
    set load [net_load $net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            lappend loads $iterm
        }
    }

    # the smallest larger cell of the footprint whose limit leaves a fifth
    # to spare; slew and fanout misses and delay cells get buffers
    set choice ""
    set current [$master getName]
    if {$check in {"" max_capacitance} && ![string match sg13g2_dlygate* $current]} {
        dict for {footprint cells} $footprints {
            if {$current ni $cells} {
                continue
            }
            foreach candidate $cells {
                set key $candidate/[[$driver getMTerm] getName]
                if {![dict exists $limits $key] || $candidate in $::env(LIMIT_DONT_USE)
                    || [[ord::get_db] findMaster $candidate] eq "NULL"
                    || [dict get $limits $key] < 1.2 * $load
                    || [dict get $areas $candidate] <= [dict get $areas $current]} {
                    continue
                }
                if {$choice eq "" || [dict get $areas $candidate] < [dict get $areas $choice]} {
                    set choice $candidate
                }
            }
        }
    }
    if {$choice ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $choice]
        utl::info FLW 757 [format "limit_buffers: %s %s -> %s, %.0f fF" [$inst getName] $current $choice $load]
        incr sized
        continue
    }

    # otherwise buffers beside the driver, each taking up to LIMIT_FANOUT
    # loads in order of x
    set sorted {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend sorted [list $x $iterm]
    }
    set sorted [lsort -integer -index 0 $sorted]
    lassign [$driver getAvgXY] found x y

    # a macro's buffer stands outside the macro, beyond the edge of the pin
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y
                     ? [$box yMin] - [ord::microns_to_dbu 5.0] : [$box yMax] + [ord::microns_to_dbu 5.0]}]
    }
    set groups [expr {max(1, ([llength $sorted] + $::env(LIMIT_FANOUT) - 1) / $::env(LIMIT_FANOUT))}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set index [free_index $block limit_buffer_ limit_net_ $index]
        set buffer [odb::dbInst_create $block $buffer_master limit_buffer_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block limit_net_$index]
        foreach pair [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            set iterm [lindex $pair 1]
            $iterm disconnect
            $iterm connect $buffered
        }
        if {$group == 0} {
            foreach bterm [$net getBTerms] {
                $bterm connect $buffered
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        incr inserted
    }
    utl::info FLW 758 [format "limit_buffers: %d buffers after %s (%s), %.0f fF" $groups [$inst getName] \
        [expr {$check eq "" ? "load" : $check}] $load]
}
utl::info FLW 755 "limit_buffers: [dict size $drivers] nets, $sized drivers sized up, $inserted buffers"
