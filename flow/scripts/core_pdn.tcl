# supplies: the partition's cells and sram arrays are on VDD_DEC
add_global_connection -net VDD_DEC -pin_pattern {^VDD$} -power
add_global_connection -net VDD_DEC -pin_pattern {^VDD!$}
add_global_connection -net VDD_DEC -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD_DEC -ground VSS

# metal4 must leave the channels to the signals that cross the sram rows:
# pdngen treats these temporary obstructions as keep-outs, and the next
# hook removes them
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# core grid, whose metal5 straps are the partition's supply pins; their
# pitch puts a VDD_DEC strap over the 38.8 um VDD! pins of every sram.
# metal4 stops at every sram row, so the ring in the core margin is what
# joins the bands into one grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins Metal5
add_pdn_ring -grid core_grid -layers {Metal4 Metal5} -widths 2.0 -spacings 1.0 -core_offsets 1.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer Metal4 -width 1.84 -pitch 100.8 -offset 50.4
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.84 -pitch 30.24 -offset 7.56 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}

# srams: metal5 straps of the core grid cross their metal4 supply pins
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
