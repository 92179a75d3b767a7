# Last repairs on the routed design, timed on extracted parasitics
set clock_tree_built 1
set corners {SS FF TT}
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)
set reports $::env(FLOW_REPORTS)

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}

proc report_slack {file} {
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay min -group_path_count 10 -format end >> $file
}

# The database is written ahead of each extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)
extract
report_slack $reports/eco_before.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before" $setup $hold]

# Repair round
# Hold is repaired up to its own margin on the extracted wires, since the
# placement estimate before routing left scan links a few ps short of it.
# Fillers come out so that new cells find room, and the router goes on from
# the wires that the edits left.
if {$setup < 0 || $hold < $eco_hold_margin} {
    remove_fillers
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    write_db $::env(FLOW_OUTPUT)
    extract
    report_slack $reports/eco_after.rpt
    puts [format "eco: setup %.1f ps, hold %.1f ps after" [sta::worst_slack -max] [sta::worst_slack -min]]
}
