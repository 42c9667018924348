# u_core moves onto a master read from the ECO partition's abstract, whose
# library is named after the variant, and the base's library is dropped.
read_db $::env(ECO1_TOP_IN)
set db [ord::get_db]
set base_lib [$db findLib vdec_core]
if { $base_lib == "NULL" } {
  puts "eco1-top: FAIL: no library vdec_core in $::env(ECO1_TOP_IN)"
  exit 1
}

read_lef $::env(ECO1_TOP_LEF)
set eco_lib [$db findLib [file rootname [file tail $::env(ECO1_TOP_LEF)]]]
set master [$eco_lib findMaster vdec_core]
set core [[ord::get_db_block] findInst u_core]
if { ![$core swapMaster $master] } {
  puts "eco1-top: FAIL: u_core does not take the master of $::env(ECO1_TOP_LEF)"
  exit 1
}
odb::dbLib_destroy $base_lib

set libs {}
foreach lib [$db getLibs] {
  lappend libs "[$lib getName] [llength [$lib getMasters]]"
}
puts "eco1-top: libraries [join $libs {, }]"
puts "eco1-top: u_core is [[$core getMaster] getName] of [[[$core getMaster] getLib] getName], [$core getPlacementStatus] at [$core getLocation] [$core getOrient]"

write_db $::env(ECO1_TOP_OUT)
puts "eco1-top: wrote $::env(ECO1_TOP_OUT)"
