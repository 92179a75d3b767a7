# Pins of wrc20 by edge and interface: north and south on M5, west on M4
source [file join [file dirname [info script]] .. setup.tcl]
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Scan ports in pairs, each chain's input beside its output
proc chain_ends {from to} {
    set names {}
    for {set chain $from} {$chain <= $to} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

# Bits of a bus from the given end, such as {ld_desc 127 0}
proc bits {name from to} {
    set names {}
    set step [expr {$from <= $to ? 1 : -1}]
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# An interface's pins spread evenly over its share of an edge, in the listed
# order: west to east on the north and south edges, south to north on the
# west edge. Each pin goes to the nearest free track at the die boundary.
proc spread {edge from to names} {
    set count [llength $names]
    set length [expr {$edge eq "left" ? $::height : $::width}]
    set offset [expr {$edge eq "left" ? $::bottom : $::left}]
    set first [expr {$offset + $from * $length}]
    set step [expr {($to - $from) * $length / $count}]
    set index 0
    foreach name $names {
        if {[$::block findBTerm $name] eq "NULL"} {
            error "pins: no port $name"
        }
        set along [expr {$first + ($index + 0.5) * $step}]
        switch $edge {
            top { place_pin -pin_name $name -layer M5 -location [list $along $::die_top] -force_to_die_boundary }
            bottom { place_pin -pin_name $name -layer M5 -location [list $along 0] -force_to_die_boundary }
            left { place_pin -pin_name $name -layer M4 -location [list 0 $along] -force_to_die_boundary }
        }
        incr index
    }
    puts [format "pins: %-12s %3d pins on the %s edge from %.2f to %.2f um, %.2f um apart" \
        [lindex $names 0] $count $edge $first [expr {$first + $count * $step}] $step]
}

# North: descriptors over the intake pairs, requests over the charge banks.
# The control bits (valid, ready, context and priority) face the middle,
# where the intake's pick and block logic meets the tracker.
spread top 0.03 0.46 [concat [bits ld_desc 127 0] ld_ready ld_valid]
spread top 0.49 0.51 {fclk rst_n}
spread top 0.54 0.80 [concat pq_valid pq_ready [bits pq_req 0 31]]

# South: each lane's events under its own quarter with valid and credit in
# the middle, because valid enables every event register of the lane. Launch
# and save commands sit in the middle under the launch assembly, sv_ready
# amid the commands that it holds.
foreach lane {0 1 2 3} lane_span {{0.08 0.175} {0.28 0.37} {0.63 0.72} {0.825 0.92}} {
    set low [expr {24 * $lane}]
    spread bottom {*}$lane_span [concat [bits rt_event $low [expr {$low + 11}]] "rt_valid\[$lane\]" "rt_credit\[$lane\]" \
        [bits rt_event [expr {$low + 12}] [expr {$low + 23}]]]
}
spread bottom 0.38 0.52 [concat lc_valid [bits lc_cu 0 4] [bits lc_record 0 4] [bits lc_desc 0 127]]
spread bottom 0.53 0.62 [concat [bits sv_cmd 0 31] sv_valid sv_ready [bits sv_cmd 32 63]]

# West: AHB-Lite faces the register block in the middle band, with the
# transfer controls amid the address bits that they enable. The TAP sits
# above it beside its own scan chain's ports, and the fabric chains' ports
# fill both ends.
spread left 0.02 0.36 [concat scan_en [chain_ends 0 25]]
spread left 0.39 0.60 [concat [bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp [bits ahb_hwdata 0 31] [bits ahb_haddr 0 7] \
    ahb_hsel ahb_hready ahb_hwrite [bits ahb_htrans 0 1] [bits ahb_hsize 0 2] [bits ahb_hburst 0 2] [bits ahb_hprot 0 3] \
    [bits ahb_haddr 8 15]]
spread left 0.62 0.66 {tck tap_trst_n tap_tms tap_tdi tap_tdo scan_in[51] scan_out[51]}
spread left 0.68 0.98 [chain_ends 26 50]

# Every signal port has its place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] has no place"
    }
}

write_db $::env(FLOW_OUTPUT)
