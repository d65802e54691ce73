# Netlist of the routed block with its supply connections, every cell included

read_db $::env(DATABASE)
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
