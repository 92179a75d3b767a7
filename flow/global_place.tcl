# Timing-driven global placement
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)
set reports $::env(FLOW_REPORTS)

global_placement -timing_driven -density $place_density

# Timing and constraint coverage
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/global_place_timing.rpt
report_tns -digits 1 >> $reports/global_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/global_place_timing.rpt
check_setup -verbose > $reports/global_place_check_setup.rpt

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file rootname $::env(FLOW_OUTPUT)].v

# Every endpoint must be timed.
set report [open $reports/global_place_check_setup.rpt]
set text [read $report]
close $report
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    error "global placement: $count unconstrained endpoints, listed in global_place_check_setup.rpt"
}
