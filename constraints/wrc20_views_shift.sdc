# Scan shift for the block's timing views
# As in wrc20_views.sdc, the base file is read with set_driving_cell passed over,
# because a timing model counts an input's driving cell into every arc.
set wrc_mode shift
rename set_driving_cell base_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] wrc20_base.sdc]
rename set_driving_cell {}
rename base_set_driving_cell set_driving_cell
