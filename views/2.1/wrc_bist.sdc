# wrc constraints, copied from constraints/wrc_bist.sdc by scripts/view_header.py
# Memory BIST at the fabric clock
set wrc_mode bist
source [file join [file dirname [info script]] wrc_base.sdc]
