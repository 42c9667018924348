source [file join [file dirname [info script]] names.tcl]

# supplies: the strip on VDD, u_core on VDD_DEC, one ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_DEC -inst_pattern {^u_core$} -pin_pattern {^VDD_DEC$} -power
add_global_connection -net VSS -inst_pattern {^u_core$} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DEC

# top-metal tracks: one grid for both regions, a net on every other track
set block [ord::get_db_block]
set core [$block getCoreArea]
set partition_box [[partition_instance $block top_pdn] getBBox]
set top_width 5.0
set top_pitch 40.32
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set top_first 10.08
foreach axis {x y} low {xMin yMin} {
    set shift [expr {$top_first + [ord::dbu_to_microns [expr {[$core $low] - [$partition_box $low]}]]}]
    set partition_$axis [expr {fmod(fmod($shift, $top_pitch) + $top_pitch, $top_pitch)}]
}

# The strip's grid covers the core, and pdngen keeps it off u_core, whose
# own grid below carries the top metals there. On TopMetal2 the strip
# starts with VSS, so that the chip's taps in the strip (VSS at 1319.22 um,
# VDD at 1339.38 um) lie on straps of their nets.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width 1.84 -pitch 50.4 -offset 25.2 -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.84 -pitch 30.24 -offset 15.12 -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width -pitch $top_pitch -spacing $top_spacing \
    -offset $top_first -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_width -pitch $top_pitch -spacing $top_spacing \
    -offset $top_first -nets {VSS VDD}
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# u_core: VDD_DEC and VSS on the top metals, down to its metal5 pins; VSS
# keeps the strip's TopMetal1 tracks, where top_pdn_joins.tcl joins the two
define_pdn_grid -name partition -macro -cells vdec_core -voltage_domains CORE
add_pdn_stripe -grid partition -layer TopMetal1 -width $top_width -pitch $top_pitch -spacing $top_spacing \
    -offset $partition_x -nets {VDD_DEC VSS}
add_pdn_stripe -grid partition -layer TopMetal2 -width $top_width -pitch $top_pitch -spacing $top_spacing \
    -offset $partition_y -nets {VDD_DEC VSS}
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
