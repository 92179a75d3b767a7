# Pins by edge: north and south on M5, west on M4
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}

proc span {from to length offset} {
    format "%.3f-%.3f" [expr {$offset + $from * $length}] [expr {$offset + $to * $length}]
}

# North: descriptors over the intake macros, requests over the charge banks
set_io_pin_constraint -region top:[span 0.04 0.46 $width $left] -pin_names [port_names {ld_*}]
set_io_pin_constraint -region top:[span 0.49 0.51 $width $left] -pin_names [port_names {fclk rst_n}]
set_io_pin_constraint -region top:[span 0.56 0.94 $width $left] -pin_names [port_names {pq_*}]

# South: each lane's events under its tile, launch and save commands at the centre
set lane_spans {{0.02 0.24} {0.26 0.38} {0.62 0.74} {0.76 0.98}}
foreach lane {0 1 2 3} lane_span $lane_spans {
    set low [expr {24 * $lane}]
    set lane_ports [list rt_valid\[$lane\] rt_credit\[$lane\]]
    for {set bit $low} {$bit < $low + 24} {incr bit} {
        lappend lane_ports rt_event\[$bit\]
    }
    set_io_pin_constraint -region bottom:[span {*}$lane_span $width $left] -pin_names [port_names $lane_ports]
}
set_io_pin_constraint -region bottom:[span 0.40 0.60 $width $left] -pin_names [port_names {lc_* sv_*}]

# West: AHB-Lite at the top, then the TAP, then scan
set_io_pin_constraint -region left:[span 0.52 0.98 $height $bottom] -pin_names [port_names {ahb_*}]
set_io_pin_constraint -region left:[span 0.44 0.50 $height $bottom] -pin_names [port_names {tck tap_*}]
set_io_pin_constraint -region left:[span 0.02 0.42 $height $bottom] -pin_names [port_names {scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_OUTPUT)
