# Functional mode for the block's timing views
# A timing model counts an input's driving cell into every arc from that input,
# the clock ports' too, and the top adds its own driver on the same net. The
# base file is therefore read with set_driving_cell passed over.
set wrc_mode func
rename set_driving_cell base_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] wrc20_base.sdc]
rename set_driving_cell {}
rename base_set_driving_cell set_driving_cell
