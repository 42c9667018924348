# power intent of the partition vdec_core, on the switched supply VDD_DEC;
# UPF 2.1 (IEEE 1801-2013)
upf_version 2.1

# supplies
create_supply_port VDD_DEC -direction in
create_supply_port VSS -direction in
create_supply_net VDD_DEC
create_supply_net VSS
connect_supply_net VDD_DEC -ports VDD_DEC
connect_supply_net VSS -ports VSS
create_supply_set SS_DEC -function {power VDD_DEC} -function {ground VSS}

# domain
create_power_domain PD_CORE -include_scope -supply {primary SS_DEC}

# states
add_power_state SS_DEC \
    -state ON {-supply_expr {power == {FULL_ON 1.2} && ground == {FULL_ON 0.0}}} \
    -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}} -simstate CORRUPT}
add_power_state PD_CORE \
    -state RUN {-logic_expr {SS_DEC == ON}} \
    -state OFF {-logic_expr {SS_DEC == OFF}}
