# clock buffers and dummy loads left without a sink
set removed 1
set removed_total 0
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] && ![string match delaybuf_* $name] && ![string match clkload* $name]} {
            continue
        }
        set output_net {}
        set input_net {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_net [$iterm getNet]
            } elseif {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
            }
        }
        set loads 0
        if {$output_net ne {} && $output_net ne "NULL"} {
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
        }
        if {[string match clkload* $name]} {
            if {$input_net ne {} && $input_net ne "NULL" && [llength [$input_net getITerms]] == 2} {
                set loads 0
            } else {
                continue
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$output_net ne {} && $output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
                odb::dbNet_destroy $output_net
            }
            incr removed
            incr removed_total
        }
    }
}
puts "clock cells left without a sink: $removed_total removed"
estimate_parasitics -placement
