# constraints of the partition's final timing views: those that the ECO
# wrote in the flow's mode, with test_mode timed again
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)

# The flow leaves test_mode untimed, since the logic behind both of its
# values is repaired. A view without the pin's arcs hid from the top the
# hold that the reset bypass needs in shift, where the top launches the pin
# on hclk too (flat timing of E11 with T14: -0.301 ns at
# u_mbrx/rsw_data[34], removal).
unset_path_exceptions -from [get_ports test_mode]
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "view constraints: $::env(VIEW_OUT)"
