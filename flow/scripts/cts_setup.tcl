source [file join [file dirname [info script]] wire_rc.tcl]
if {[env_var_equals CLOCK_BANDS 1]} {
    source [file join [file dirname [info script]] clock_bands.tcl]
}
