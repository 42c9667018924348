source [file join [file dirname [info script]] .. .. constraints vdec.sdc]
set_clock_uncertainty -setup 8.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
