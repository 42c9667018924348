# power of the placed partition with the activity of one simulation
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
source $::env(POWER_RC)
estimate_parasitics -placement

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 5
report_power -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -digits 5
