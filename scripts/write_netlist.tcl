set flow_lib flow/lib
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/views.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb

write_verilog $::env(NETLIST)
