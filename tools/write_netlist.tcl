read_db $::env(NETLIST_DATABASE)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_FILE)
