# Functional mode
set wrc_mode func
source [file join [file dirname [info script]] wrc_base.sdc]
