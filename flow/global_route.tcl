# Global route on M2 to M7, timing repair on its wires, and antennas
set clock_tree_built 1
set corners {SS FF TT}
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)
set reports $::env(FLOW_REPORTS)

# Route
# A route that ends with overflow stops the flow here.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route_timing.rpt
report_worst_slack -min -digits 1 >> $reports/global_route_timing.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this finds nothing today.
set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    check_antennas -report_file $reports/antennas_repaired.rpt
}

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/global_route_timing.rpt
report_tns -digits 1 >> $reports/global_route_timing.rpt
report_worst_slack -min -digits 1 >> $reports/global_route_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/global_route_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/global_route_timing.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/global_route_limits.rpt

write_db $::env(FLOW_OUTPUT)
