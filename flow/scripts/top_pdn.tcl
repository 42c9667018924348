# supplies: the strip on VDD, u_core on VDD_DEC, one ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_DEC -inst_pattern {^u_core$} -pin_pattern {^VDD_DEC$} -power
add_global_connection -net VSS -inst_pattern {^u_core$} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DEC

# strip grid: rails, metal4 straps, and the top metals that feed them
define_pdn_grid -name strip -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid strip -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid strip -layer Metal4 -width 1.84 -pitch 50.4 -offset 25.2
add_pdn_stripe -grid strip -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 37.8 -nets {VDD VSS}
add_pdn_stripe -grid strip -layer TopMetal2 -width 3.0 -pitch 30.24 -offset 15.12 -nets {VDD VSS}
add_pdn_connect -grid strip -layers {Metal1 Metal4}
add_pdn_connect -grid strip -layers {Metal4 TopMetal1}
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

# partition grid: VDD_DEC and VSS on the top metals over u_core, down onto
# its metal5 supply pins
define_pdn_grid -name partition -macro -instances u_core -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partition -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 18.9 -nets {VDD_DEC VSS}
add_pdn_stripe -grid partition -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 18.9 -nets {VDD_DEC VSS}
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
