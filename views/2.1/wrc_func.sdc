# wrc constraints, copied from constraints/wrc_func.sdc by scripts/view_header.py
# Functional mode
set wrc_mode func
source [file join [file dirname [info script]] wrc_base.sdc]
