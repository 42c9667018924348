# netlist of one level, plain and with its supply connections
read_db $::env(HANDOFF_ODB)
write_verilog $::env(HANDOFF_OUT).v
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)_pwr.v
