# A copy of the stitched design with chains 0 and 1 joined, which the scan check must refuse
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "join: net [$net getName] has no driver"
}

# The end of chain 0 feeds the first flop of chain 1, and scan_out[0] is left open.
set port_buffer [driver_of [[$block findBTerm scan_out\[0\]] getNet]]
set chain_end [[$port_buffer findITerm A] getNet]
set first [lindex [[[$block findBTerm scan_in\[1\]] getNet] getITerms] 0]
$first disconnect
$first connect $chain_end
[$port_buffer findITerm A] disconnect

write_def $::env(FLOW_OUTPUT)
