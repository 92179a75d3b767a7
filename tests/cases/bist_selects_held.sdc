# Deliberate bad input for check-bist-selects: the functional constraints with
# the BIST select flops held on the functional inputs by case analysis
source [file join constraints $::env(FLOW_TOP)_func.sdc]
set_case_analysis 1 [get_pins -hierarchical {*u_mbist_north?select_q*/QN *u_mbist_west?select_q*/QN *u_mbist_east?select_q*/QN}]
