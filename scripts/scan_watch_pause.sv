// Turns on scan_shift_tb's watch of the launch pause flop, for release 2.1's
// changed netlist, which has that flop
`define WRC_SCAN_WATCH_PAUSE
