# Wire capacitance per corner, fitted to the sign-off extraction of the
# routed partition (run R1, 10,728 nets over 30 um, one least-squares fit a
# corner). The platform's values, one set for every corner, read 28% low at
# the slow corner on the same wires and 2.6 times low on Metal5, which
# carries the long east-west runs, so the repairs before routing buffered
# too little. Resistance stays the platform's, and the vias take the sign-off
# extraction's values.
set wire_capacitance {
    slow {Metal2 1.929E-04 Metal3 1.990E-04 Metal4 2.105E-04 Metal5 2.254E-04 average 2.063E-04}
    fast {Metal2 1.515E-04 Metal3 1.564E-04 Metal4 1.654E-04 Metal5 1.771E-04 average 1.621E-04}
}
set wire_resistance {Metal1 8.54576E-03 Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
set via_resistance {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}

foreach name [sta::scenes] {
    set table [dict get $wire_capacitance [expr {[dict exists $wire_capacitance $name] ? $name : "slow"}]]
    set_layer_rc -layer Metal1 -resistance [dict get $wire_resistance Metal1] -capacitance 1e-10 -corner $name
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_layer_rc -layer $layer -resistance [dict get $wire_resistance $layer] \
            -capacitance [dict get $table $layer] -corner $name
    }
    dict for {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance -corner $name
    }
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [dict get $table average] -corner $name
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [dict get $table average] -corner $name
}
