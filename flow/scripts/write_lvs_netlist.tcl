# Routed netlist with every cell of the layout and its supply pins and nets, for LVS
read_db $::env(DB_IN)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
