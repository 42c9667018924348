# structural netlist of one level from its database, for the netlist simulations
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp} $::env(NETLIST_OUT)
