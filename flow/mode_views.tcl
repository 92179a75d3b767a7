# Timing model of the final layout in one mode at one corner
set clock_tree_built 1
set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_INPUT)

# Parasitics of the same corner's view, so every mode sees the same wires
read_spef -corner $corner $::env(FLOW_SPEF)

# Model
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -corner $corner -library_name $::env(FLOW_LIBRARY) $::env(FLOW_OUTPUT)
