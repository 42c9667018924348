# mode: func, func_off, shift or bist for sign-off; flow, the default,
# leaves every test input free for the flow's own repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func func_off shift bist}} {
    error "vdec.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
} else {
    set clk_period 7.142
    set hclk_period 10.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
if {$mode eq "flow"} {
    # The partition's fast Liberty view gives the hold at its cfg_* pins up
    # to 0.075 ns short of both levels timed flat (Q8's view: 0.680 ns at
    # cfg_dist[19], where the flat netlist needs 0.755 ns), so the flow
    # repairs hold from hclk into clk with 0.1 ns more; sign-off's modes keep
    # 0.05 ns, and flat-timing judges the result.
    set_clock_uncertainty -hold 0.15 -from [get_clocks hclk] -to [get_clocks clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# mode setup
if {$mode in {func func_off}} {
    # scan and bist stay idle in mission mode
    set_case_analysis 0 [get_ports test_mode]
    # shift enable low outside scan test
    set_case_analysis 0 [get_ports scan_en]
    # bist stays idle in mission mode
    set_case_analysis 0 [get_ports mbist_en]
}
if {$mode eq "func_off"} {
    set clamp_nets [get_nets -hierarchical *clamp_open]
    if {[llength $clamp_nets] != 1} {
        error "vdec.sdc: func_off needs exactly one clamp_open net, found [llength $clamp_nets]"
    }
    set clamp_driver [get_pins -of_objects $clamp_nets -filter "direction == output"]
    # VDD_DEC is off: the synchronized isolation bit holds every clamp shut,
    # so no path leaves u_core
    set_case_analysis 0 $clamp_driver
}
if {$mode eq "bist"} {
    # the memory test runs with scan off
    set_case_analysis 0 [get_ports test_mode]
    # shift enable low outside scan test
    set_case_analysis 0 [get_ports scan_en]
    # bist owns the memories in this mode
    set_case_analysis 1 [get_ports mbist_en]
}

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

proc port_budget {reference inputs outputs budget} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0.0 $outputs
    }
}

proc ports_in {direction patterns} {
    return [get_ports -filter "direction == $direction" $patterns]
}

proc port_bits {pattern first last} {
    set bits {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend bits [get_ports "${pattern}\[$index\]"]
    }
    return $bits
}

set clk_test_inputs [concat [get_ports {test_mode scan_en mbist_en}] [port_bits scan_in 0 8]]
set clk_test_outputs [concat [get_ports {mbist_done mbist_fail}] [port_bits scan_out 0 8]]
set hclk_test_inputs [port_bits scan_in 9 9]
set hclk_test_outputs [port_bits scan_out 9 9]

if {$mode eq "shift"} {
    # every port at a quarter of the shift period
    set clk_ports {rst_n hdr_* tile_* req_* pix_*}
    set hclk_ports {hresetn ahb_* irq}
    port_budget $clk_outside [ports_in input $clk_ports] [ports_in output $clk_ports] [expr {0.25 * $clk_period}]
    port_budget $clk_outside $clk_test_inputs $clk_test_outputs [expr {0.25 * $clk_period}]
    port_budget $hclk_outside [ports_in input $hclk_ports] [ports_in output $hclk_ports] [expr {0.25 * $hclk_period}]
    port_budget $hclk_outside $hclk_test_inputs $hclk_test_outputs [expr {0.25 * $hclk_period}]
    # shift enable and test mode reach the registers of both clocks
    set_input_delay {*}$hclk_outside -max [expr {0.25 * $hclk_period}] -add_delay [get_ports {test_mode scan_en}]
    set_input_delay {*}$hclk_outside -min 0.0 -add_delay [get_ports {test_mode scan_en}]
    # hresetn reaches clk registers only at the reset synchronizer of the
    # count handshake in u_cdc, through a mux that takes clk_reset_n (rst_n)
    # while test_mode is high, so no removal from hresetn into clk applies in
    # scan; make scan-shift shifts every clk chain with hresetn asserted
    set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
} else {
    # links on clk
    port_budget $clk_outside [get_ports {hdr_valid hdr_last hdr_data*}] [get_ports hdr_ready] 2.9
    port_budget $clk_outside [get_ports {tile_valid tile_last tile_data*}] [get_ports tile_ready] 3.9
    port_budget $clk_outside [get_ports req_ready] [get_ports {req_valid req_data*}] 3.6
    port_budget $clk_outside [get_ports pix_ready] [get_ports {pix_valid pix_last pix_data*}] 2.9

    # ahb-lite and interrupt on hclk; hresetn is released on an hclk edge
    # by the fabric and keeps its recovery and removal checks
    port_budget $hclk_outside [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}] [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}] 5.0

    # test
    port_budget $clk_outside $clk_test_inputs $clk_test_outputs [expr {0.25 * $clk_period}]
    port_budget $hclk_outside $hclk_test_inputs $hclk_test_outputs [expr {0.25 * $hclk_period}]
    if {$mode eq "flow"} {
        # the test inputs are held by case analysis in every sign-off mode
        # but shift, whose period is 40 ns; the flow repairs the logic behind
        # both of their values and leaves setup from the pins untimed, which
        # also lets hold repair delay them
        set_false_path -setup -from [get_ports {test_mode scan_en mbist_en}]
        # shift launches test_mode and scan_en on hclk too, whose tree is
        # about 3.4 ns shorter than that of the strip's clk registers, so
        # hold is repaired from that launch as well
        set_input_delay {*}$hclk_outside -min 0.0 -add_delay [get_ports {test_mode scan_en}]
    }

    # decoder reset, asserted at any time and released through a synchronizer
    port_budget $clk_outside [get_ports rst_n] {} 0.0
    # rst_n is asynchronous to clk: its assertion is bounded to one clk
    # period and its release is retimed by the reset synchronizer
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    # no hold check on an asynchronous reset input; in shift, rst_n drives
    # the registers' resets through the test bypass and removal is timed, so
    # the flow keeps the check for its hold repair
    if {$mode ne "flow"} {
        set_false_path -hold -from [get_ports rst_n]
    }

    # hresetn also clears the clk half of the vector-loop count handshake
    # through a reset synchronizer in u_cdc, which releases it on clk; as for
    # rst_n, its assertion into clk is bounded to one clk period and its
    # release is retimed, so there is no removal check on that side
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
    if {$mode ne "flow"} {
        set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
    }

    # cfg_* leave hclk registers that software writes only while the core is
    # idle, so the crossing is bounded to one clk period; the partition's
    # Liberty adds its own four nanoseconds inside as setup at these pins
    set_max_delay $clk_period -ignore_clock_latency -to [get_pins u_core/cfg_*]

    # No hold check on the configuration crossing while clk and hclk are
    # asynchronous, where the bound above is its timing. Shift keeps the
    # check, since both clocks share one waveform there and a capture cycle
    # that pulses both loads a configuration register and the partition's
    # flops on one edge; the flow keeps it to repair that hold.
    if {$mode ne "flow"} {
        set_false_path -hold -to [get_pins u_core/cfg_*]
    }
}

# clock crossings: the registers that the other clock's registers reach,
# each a vdec_sync first stage or a register loaded after a synchronized
# toggle; ports are budgets, not crossings, and the partition's cfg_* pins
# have a bound of their own
proc crossing_endpoints {from to} {
    set pins {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[string first / $start] >= 0 && [string first / $end] >= 0 && ![string match u_core/* $end]} {
            lappend pins [get_property $path endpoint]
        }
    }
    return $pins
}

# The flow reads this file a second time once the tree is built, over the
# constraints that it wrote before. OpenSTA takes a repeated crossing bound
# as an override and keeps the old one without its endpoints, which then
# bounds every path from both clocks, so the bounds are made only once.
if {![info exists ::flow_sdc_reread]} {
    set clk_to_hclk [crossing_endpoints clk hclk]
    set hclk_to_clk [crossing_endpoints hclk clk]
    if {![llength $clk_to_hclk] || ![llength $hclk_to_clk]} {
        error "vdec.sdc: no crossing found between clk and hclk"
    }

    # a crossing word settles within one mission clk period before its
    # qualifier is seen, in shift too, where the bound is tighter than the
    # period; latency does not count, since the clocks are asynchronous in
    # the other modes
    set crossing_bound 7.142
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $clk_to_hclk
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $hclk_to_clk
    # Hold between asynchronous clocks is met by the synchronizers. Shift
    # times it, because both clocks share one waveform there and a capture
    # cycle that pulses both is synchronous; the flow times it to repair it.
    if {$mode in {func func_off bist}} {
        set_false_path -hold -from [get_clocks clk] -to $clk_to_hclk
        set_false_path -hold -from [get_clocks hclk] -to $hclk_to_clk
    }
}
