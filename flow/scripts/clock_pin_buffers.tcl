# A register placed far from its leaf buffer sees the leaf's wire as a
# slow edge at its clock pin: u_tmgr/u_tb2/dout[51] reached 0.30 ns at the
# slow corner, 0.25 ns at the typical one, where sign-off allows 0.15 ns.
# Each clock pin over CLOCK_PIN_SLEW at the slow corner gets a clock buffer
# of its own beside the register, built in odb. The pin is then clocked one
# buffer later, which the repairs that follow take into account.
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)]
set inserted 0
set index 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(CLOCK_PIN_SLEW)} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set inst [$iterm getInst]

    set index [free_index $block clock_pin_buffer_ clock_pin_net_ $index]
    lassign [$inst getLocation] x y
    clock_buffer $buffer_master clock_pin_buffer_$index clock_pin_net_$index $x $y $net [list $iterm]
    utl::info FLW 761 [format "clock_pin_buffers: clock_pin_buffer_%d at %s, %.3f ns" \
        $index [get_full_name $pin] $slew]
    incr inserted
}
utl::info FLW 760 "clock_pin_buffers: $inserted clock pins over $::env(CLOCK_PIN_SLEW) ns"
