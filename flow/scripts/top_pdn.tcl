# supplies: the strip on VDD, u_core on VDD_DEC, one ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_DEC -inst_pattern {^u_core$} -pin_pattern {^VDD_DEC$} -power
add_global_connection -net VSS -inst_pattern {^u_core$} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DEC

# the strip's rails and straps stop where u_core blocks metal1 to metal5;
# the top metals carry all three nets over the whole core, so VSS stays in
# one piece and each net meets its own straps below
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width 1.84 -pitch 50.4 -offset 25.2 -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.84 -pitch 30.24 -offset 15.12 -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 60.48 -offset 10.08 -nets {VDD_DEC VSS VDD}
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 60.48 -offset 10.08 -nets {VDD_DEC VSS VDD}
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# u_core: the top metals come down onto its metal5 supply pins
define_pdn_grid -name partition -macro -cells vdec_core -voltage_domains CORE
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}
