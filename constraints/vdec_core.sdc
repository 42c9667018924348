# mode: func, shift or bist for sign-off; flow, the default, leaves every
# test input free for the flow's own repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift bist}} {
    error "vdec_core.sdc: unknown mode $mode"
}

# clock
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period 7.142
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The timing views are written from the flow's constraints, and
# write_timing_model counts the clock pin's driving cell into every arc.
# The buf_2 put about 0.7 ns of its slow edge into the views' insertion
# delay, and the top then fed the pin that much early, so the flow leaves
# clk undriven. Port budgets follow the mean register arrival, so the
# driver moves no port slack.
if {$mode ne "flow"} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
}

# mode setup
switch $mode {
    func {
        # scan and bist stay idle in mission mode
        set_case_analysis 0 [get_ports test_mode]
        # shift enable low outside scan test
        set_case_analysis 0 [get_ports scan_en]
        # bist stays idle in mission mode
        set_case_analysis 0 [get_ports mbist_en]
    }
    bist {
        # the memory test runs with scan off
        set_case_analysis 0 [get_ports test_mode]
        # shift enable low outside scan test
        set_case_analysis 0 [get_ports scan_en]
        # bist owns the memories in this mode
        set_case_analysis 1 [get_ports mbist_en]
    }
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the strip spends these on its port buffer, wiring and, outbound, the clamp
# gate, so each pin budget is the port budget of vdec plus that share
set strip_in 0.7
set strip_out 0.9

proc link_budget {inputs outputs budget} {
    upvar outside outside strip_in strip_in strip_out strip_out
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max [expr {$budget + $strip_in}] $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max [expr {$budget + $strip_out}] $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

set test_inputs [get_ports {test_mode scan_en scan_in* mbist_en}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]

if {$mode eq "shift"} {
    # every port at a quarter of the shift period
    set quarter [expr {0.25 * $period}]
    link_budget [all_inputs -no_clocks] [all_outputs] $quarter
} else {
    # links
    link_budget [get_ports {hdr_valid hdr_last hdr_data*}] [get_ports hdr_ready] 2.9
    link_budget [get_ports {tile_valid tile_last tile_data*}] [get_ports tile_ready] 3.9
    link_budget [get_ports req_ready] [get_ports {req_valid req_data*}] 3.6
    link_budget [get_ports pix_ready] [get_ports {pix_valid pix_last pix_data*}] 2.9

    # test
    set quarter [expr {0.25 * $period}]
    link_budget $test_inputs $test_outputs $quarter

    # core reset, from a register of the strip; inside, it reaches only the
    # units' reset stages and, in test_mode, their bypass
    link_budget [get_ports rst_n] {} 1.5

    # status, captured by registers at the strip's crossing, which gets
    # half the period
    set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports sts_*]
    set_output_delay {*}$outside -min 0.0 [get_ports sts_*]

    if {$mode eq "flow"} {
        # test_mode is held by case analysis in every sign-off mode but
        # shift, whose period is 40 ns; the flow repairs the logic behind both
        # of its values and leaves the pin itself untimed
        set_false_path -from [get_ports test_mode]
    }

    # configuration
    link_budget [get_ports cfg_*] {} 0.0

    # cfg_* come from hclk registers that software writes only while the core
    # is idle, so the crossing has no hold requirement and is bounded to one
    # clk period. The bound counts from the input delay, which stands at the
    # mean clock arrival like every port budget, so the tree's insertion
    # delay comes out of it.
    set_max_delay $period -ignore_clock_latency -from [get_ports cfg_*]

    # hold is meaningless on the static configuration crossing; the flow
    # keeps it, because shift mode times cfg_* as ordinary inputs
    if {$mode ne "flow"} {
        set_false_path -hold -from [get_ports cfg_*]
    }
}
