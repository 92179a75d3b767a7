# Memory BIST at the fabric clock
set wrc_mode bist
source [file join [file dirname [info script]] wrc20_base.sdc]
