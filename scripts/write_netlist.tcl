# Gate netlist of a layout database, for the power check's simulation
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(FLOW_INPUT)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(FLOW_OUTPUT)
