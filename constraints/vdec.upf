# power intent of vdec: the strip always on VDD, the partition u_core on the
# switched VDD_DEC; UPF 2.1 (IEEE 1801-2013)
upf_version 2.1

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_DEC -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_DEC
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_DEC -ports VDD_DEC
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}

# domains: the partition brings its own power intent
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
load_upf [file join [file dirname [info script]] vdec_core.upf] -scope u_core
connect_supply_net VDD_DEC -ports u_core/VDD_DEC
connect_supply_net VSS -ports u_core/VSS

# isolation: the clamp gates of vdec_clamp (AND with the open state, so 0
# while clamped) already sit on every output of u_core in the strip. The
# strategy records them, so implementation must map no cell to it.
set_isolation iso_core_outputs -domain u_core/PD_CORE -applies_to outputs \
    -isolation_signal clamped -isolation_sense high -clamp_value 0 \
    -isolation_supply SS_AON -location parent

# both supplies are 1.2 V, so no level shifter
set_level_shifter no_shift_core -domain u_core/PD_CORE -applies_to both -no_shift

# states
add_power_state SS_AON \
    -state ON {-supply_expr {power == {FULL_ON 1.2} && ground == {FULL_ON 0.0}}}
add_power_state PD_TOP \
    -state RUN {-logic_expr {SS_AON == ON && u_core/PD_CORE == RUN}} \
    -state CORE_OFF {-logic_expr {SS_AON == ON && u_core/PD_CORE == OFF}}

# power state table
add_port_state VDD -state {ON 1.2}
add_port_state VDD_DEC -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}
create_pst vdec_pst -supplies {VDD VDD_DEC VSS}
add_pst_state run -pst vdec_pst -state {ON ON GROUND}
add_pst_state core_off -pst vdec_pst -state {ON OFF GROUND}
