source [file join [file dirname [info script]] .. .. constraints vdec_core.sdc]
set header [get_ports {hdr_valid hdr_last hdr_data*}]
set_input_delay {*}$outside -max 6.6 $header
set_input_delay {*}$outside -min -0.8 $header
