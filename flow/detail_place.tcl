# Repair and detailed placement, then timing at the slow corner
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement

# Ties and ports
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs

# Repair may not rebuffer a port's own net, or a port ends up driving logic
# beside its buffer (rst_n did so in F4).
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {fclk tck}} {
        continue
    }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# Spare cells, after the ties so that their own tie cells stay single
source [file join [file dirname [info script]] spare_cells.tcl]

# Electrical and setup repair, ideal clocks
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/placed_timing.rpt
report_tns -digits 1 >> $reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 20 -format summary >> $reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_paths.rpt
check_setup -verbose > $reports/placed_check_setup.rpt
report_design_area > $reports/placed_area.rpt
report_cell_usage > $reports/placed_cells.rpt

write_db $::env(FLOW_OUTPUT)
write_def [file join [file dirname $::env(FLOW_OUTPUT)] ${top}_placed.def]
