# Pins: north and south on M5, west on M4
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)

# Release 2.0 keeps the pins of release 1.0, so it drops into the same place
# in the chip. The list is generated from release 1.0's final DEF
# (make pin-places). Release 1.0 had them from the pin placer, in bands by
# edge: ld_ over the intake macros and pq_ over the charge banks on the north
# edge, fclk and rst_n at its centre; each lane's rt_ pins under its tile and
# lc_ and sv_ at the centre of the south edge; AHB-Lite, the TAP and scan
# down the west edge.
source [file join [file dirname [info script]] pins_release_1.0.tcl]

write_db $::env(FLOW_OUTPUT)
