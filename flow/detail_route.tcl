# Detailed route, then fill
set clock_tree_built 1
set corners {SS FF TT}
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)
set reports $::env(FLOW_REPORTS)

# Route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set check [open $reports/route_drc_check.rpt]
puts "detailed route: [regexp -all {violation type} [read $check]] markers left"
close $check

# Fill
# Filler cells only: decap cells placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(FLOW_OUTPUT)
