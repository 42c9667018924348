source [file join [file dirname [info script]] .. .. constraints vdec.sdc]
set_false_path -hold -from [get_ports cfg_stale*]
