# Nets that reach SRAM inputs across a band: repair_design leaves them
# unbuffered, and insert_buffer with one load pin crashes OpenROAD. Each
# macro on such a net gets a buffer of its own at the edge that holds its
# pins, built in odb; repair_design then drives the buffers' inputs.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_INPUT_BUFFER)]
set reach [ord::microns_to_dbu $::env(SRAM_INPUT_REACH)]
set offset [ord::microns_to_dbu 2.0]

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# loads of each long net, by macro
set loads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        # before the clock tree the clock is still a signal net
        if {[string match *CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        dict lappend loads [$net getName] $inst $iterm
    }
}

set inserted 0
set index 0
dict for {name pairs} $loads {
    set net [$block findNet $name]
    if {[net_span $net] <= $reach} {
        continue
    }
    set by_macro [dict create]
    foreach {inst iterm} $pairs {
        dict lappend by_macro $inst $iterm
    }
    dict for {inst iterms} $by_macro {
        set box [$inst getBBox]
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $offset - [$buffer_master getHeight]}]
        } else {
            set y [expr {[$box yMax] + $offset}]
        }

        set index [free_index $block sram_input_buffer_ sram_input_net_ $index]
        set buffer [odb::dbInst_create $block $buffer_master sram_input_buffer_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block sram_input_net_$index]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        incr inserted
    }
}
utl::info FLW 753 "$inserted buffers at SRAM inputs on nets over $::env(SRAM_INPUT_REACH) um"
