source flow/config.tcl
source flow/libraries.tcl

read_db $::env(INPUT)
write_verilog $::env(NETLIST_OUT)
