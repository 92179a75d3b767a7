# wrc20 constraints, copied from constraints/wrc20_shift.sdc by scripts/view_header.py
# Scan shift at 100 MHz
set wrc_mode shift
source [file join [file dirname [info script]] wrc20_base.sdc]
