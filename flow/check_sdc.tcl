# One mode's SDC on the final netlist, as chip integration reads it
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
