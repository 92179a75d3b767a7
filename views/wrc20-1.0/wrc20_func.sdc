# wrc20 constraints, copied from constraints/wrc20_func.sdc by scripts/view_header.py
# Functional mode
set wrc_mode func
source [file join [file dirname [info script]] wrc20_base.sdc]
