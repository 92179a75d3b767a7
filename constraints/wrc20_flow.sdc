# Placement and repair: scan_en and the BIST selects free
set wrc_mode flow
source [file join [file dirname [info script]] wrc20_base.sdc]
