# structural netlist of one level from its database, for the netlist
# simulations and flat timing; the kit models every cell, fill included
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
