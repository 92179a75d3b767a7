# Netlist of the final layout with taps, fillers and supply connections
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_INPUT)
write_verilog -include_pwr_gnd $::env(FLOW_OUTPUT)
