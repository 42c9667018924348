proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# the net above the tree's buffers: a port, a clock gate's output or an
# inverter's
proc clock_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# a clock buffer at (x, y), built in odb, driven from input_net and driving
# the given pins on a net of its own; returns that net
proc clock_buffer {master buffer_name net_name x y input_net loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    return $output
}
