# Outline, macro rows, taps and the root clock gates of wrc20
source [file join [file dirname [info script]] .. setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round($value / $step) * $step} }

# Outline: the fixed die from the settings, with the utilization that this
# netlist gives in it
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d), die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area [llength $macros] $die_width $die_height $core_width $core_height [expr {100 * $start}]]
if {$start > $max_utilization} {
    error [format "floorplan: the cells and macros fill %.1f%% of the fixed core, more than the %.0f%% that placement and repair leave room for" \
        [expr {100 * $start}] [expr {100 * $max_utilization}]]
}
if {[llength $macros] != 22} {
    error "floorplan: [llength $macros] macros, the floorplan has places for 22"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macro groups
# Intake queues and charge banks form the north row, the lane tiles the south
# row. Each pair is mirrored so that both pin edges face the channel between
# them. A lane serves five CUs and a wave table bank two, so banks 2 and 7
# stand on the border of lanes 0 and 1 and of lanes 2 and 3, and the middle
# pair holds bank 4 of lane 1 and bank 5 of lane 2.
set north_pairs {{intake_low0 intake_high0} {intake_low1 intake_high1} {charge0 charge1} {charge2 charge3}}
set south_pairs {{bank0 bank1} {release0 bank2} {release1 bank3} {bank4 bank5} {bank6 release2} {bank7 release3} {bank8 bank9}}

foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_intake\.u_ram_(low|high)([01])\.} $name -> word half]} {
        set role($inst) intake_$word$half
    } elseif {[regexp {g_charge\\?\[(\d+)\\?\]} $name -> lane]} {
        set role($inst) charge$lane
    } elseif {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        set role($inst) bank$bank
    } elseif {[regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_ram\.} $name -> lane]} {
        set role($inst) release$lane
    } else {
        error "floorplan: macro $name belongs to no group"
    }
    if {[info exists by_role($role($inst))]} {
        error "floorplan: two macros for $role($inst)"
    }
    set by_role($role($inst)) $inst
}

proc place_pair {pair centre row} {
    set left $::by_role([lindex $pair 0])
    set right $::by_role([lindex $pair 1])
    set left_master [$left getMaster]
    set width [um [$left_master getWidth]]
    set left_x [snap [expr {$centre - $::pin_channel / 2 - $width}] $::site_width]
    set right_x [snap [expr {$centre + $::pin_channel / 2}] $::site_width]

    # Both pin columns stand against the M5 tracks as in release 2.0's clean
    # route: the upright one 18 nm past a track, within a few sites, and the
    # mirrored one as its mirror image. At other offsets the router's way into
    # the 128x64 pins ran against the macro's own M4 supply bars.
    set track_offset 0.012
    set track_pitch 0.048
    set upright_phase 0.018
    set best_error inf
    set nearest $right_x
    for {set step -4} {$step <= 4} {incr step} {
        set x [expr {$right_x + $step * $::site_width}]
        set phase [expr {fmod($x - $track_offset - $upright_phase + 10 * $track_pitch, $track_pitch)}]
        set error [expr {min($phase, $track_pitch - $phase)}]
        if {$error < $best_error - 1e-6} {
            set best_error $error
            set nearest $x
        }
    }
    set right_x $nearest
    set outer [expr {fmod($right_x - $track_offset, $track_pitch)}]
    set best_error inf
    set nearest $left_x
    for {set step -4} {$step <= 4} {incr step} {
        set x [expr {$left_x + $step * $::site_width}]
        set phase [expr {fmod($x + $width + $outer - $track_offset + 10 * $track_pitch, $track_pitch)}]
        set error [expr {min($phase, $track_pitch - $phase)}]
        if {$error < $best_error - 1e-6} {
            set best_error $error
            set nearest $x
        }
    }
    set left_x $nearest
    foreach inst [list $left $right] x [list $left_x $right_x] orient {MY R0} {
        set height [um [[$inst getMaster] getHeight]]
        if {$row eq "north"} {
            set y [snap [expr {$::core_margin + $::core_height - $::macro_inset - $height}] $::row_height]
        } else {
            set y [snap [expr {$::core_margin + $::macro_inset}] $::row_height]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
    }
}

# North row: intake in the west half, charge banks in the east half
foreach pair $north_pairs slot {1 3 5 7} {
    place_pair $pair [expr {$core_margin + $core_width * $slot / 8.0}] north
}

# South row: lanes 0 to 3 from west to east, seven pairs evenly spaced
foreach pair $south_pairs slot {1 3 5 7 9 11 13} {
    place_pair $pair [expr {$core_margin + $core_width * $slot / 14.0}] south
}

# Macro legality
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "floorplan: macro [$inst getName] is not upright"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Rows, halos and taps
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows beside a macro that are too short for the tap pattern get one tap at their west end.
set tap [[ord::get_db] findMaster $tap_master]
set tap_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set tap_box [$inst getBBox]
        dict lappend tap_boxes [$tap_box yMin] [list [$tap_box xMin] [$tap_box xMax]]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps 0
    if {[dict exists $tap_boxes [$box yMin]]} {
        foreach span [dict get $tap_boxes [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
                incr taps
            }
        }
    }
    if {$taps == 0} {
        set inst [odb::dbInst_create $block $tap "row_tap_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIXED
        incr added
    }
}
puts "floorplan: $added short rows got a tap"

# Root clock gates
# The gates sit in one row at the north centre, next to the fclk pin, so that
# the trunk from the pin to every gate is short and equal.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_y [expr {[$core yMax] - round(4 * $row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $gate_y && [$box xMin] < ($die_width / 2 * $dbu) && [$box xMax] > ($die_width / 2 * $dbu)} {
        set gate_row $row
    }
}
set gate_width 0
foreach inst $gates {
    incr gate_width [[$inst getMaster] getWidth]
}
set site [expr {round($site_width * $dbu)}]
set x [expr {round(($die_width * $dbu - $gate_width) / 2 / $site) * $site}]
set row_taps {}
if {[dict exists $tap_boxes $gate_y]} {
    set row_taps [dict get $tap_boxes $gate_y]
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set width [[$inst getMaster] getWidth]
    foreach span $row_taps {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            set x [lindex $span 1]
        }
    }
    $inst setOrient [$gate_row getOrient]
    $inst setLocation $x $gate_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts "floorplan: [llength $gates] root clock gates at the north centre"

write_db $::env(FLOW_OUTPUT)
