read_db $::env(BUILD_DIR)/$::env(NETLIST_STAGE).odb
write_verilog $::env(BUILD_DIR)/$::env(NETLIST_STAGE).v
