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
