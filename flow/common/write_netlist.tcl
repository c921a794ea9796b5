# Netlist of a saved stage
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
write_verilog $::env(NETLIST_FILE)
