# wrc20 constraints, copied from constraints/wrc20_bist.sdc by scripts/view_header.py
# Memory BIST at the fabric clock
set wrc_mode bist
source [file join [file dirname [info script]] wrc20_base.sdc]
