# Hand-off views of the final layout at one corner
set clock_tree_built 1
set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set views [file dirname $::env(FLOW_OUTPUT)]
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl

# Abstract
# One session writes it, since it is the same at every corner.
if {[info exists ::env(FLOW_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT)
}

# Parasitics
# The extraction rules hold one model, so the files of the three corners agree.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef -corner $corner $views/${top}_$corner.spef

# Timing model
# The SDC is read after the parasitics, so that the port budgets start from the
# extracted clock arrivals.
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -corner $corner -library_name ${top}_$corner $::env(FLOW_OUTPUT)
