# Port registers fenced next to their pins, before global placement
source [file join [file dirname [info script]] .. setup.tcl]
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [expr {round(0.270 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

# Interfaces held to the bar. Clocks, resets and scan are exceptions of the
# distance check (flow/wrc20/port_distance.toml) and get no fence.
set interfaces {ld_* pq_* lc_* sv_* rt_* ahb_* tap_*}

# First registers of a port
# The trace follows the distance check: forward from an input or backward
# from an output through at most port_trace_gates gates, ending at flip-flops.
# Clock gates, latches and the macros end it without a register.
proc is_register {master} {
    regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]
}

proc ends_trace {master} {
    expr {[$master isBlock] || [regexp {^(ICG|DHL|DLL)} [$master getName]]}
}

proc first_registers {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set found [dict create]
    set seen [dict create]
    set pending [list [list [$bterm getNet] {}]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gates
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == $forward} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            set master [$inst getMaster]
            if {[is_register $master]} {
                dict set found $inst $gates
                continue
            }
            if {[ends_trace $master] || [llength $gates] == $::port_trace_gates} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getSigType] ne "SIGNAL" || [$other isOutputSignal] != $forward} {
                    continue
                }
                lappend pending [list [$other getNet] [concat $gates [list $inst]]]
            }
        }
    }
    return $found
}

# Pin places
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc edge_of {bterm} {
    lassign [pin_centre $bterm] x y
    set distances [dict create \
        west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}] \
        south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -integer $distances] 0
}

proc along {bterm} {
    lassign [pin_centre $bterm] x y
    expr {[edge_of $bterm] in {west east} ? $y : $x}
}

# Ports and their registers
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $interfaces {
        if {[string match $pattern $name]} {
            lappend ports $bterm
            break
        }
    }
}

set homes [dict create]
set unregistered {}
foreach bterm $ports {
    set found [first_registers $bterm]
    if {![dict size $found]} {
        lappend unregistered [$bterm getName]
    }
    foreach inst [dict keys $found] {
        dict lappend homes $inst $bterm
    }
}
puts "port regions: [llength $ports] ports, [dict size $homes] registers, [llength $unregistered] ports without one"
if {[llength $unregistered]} {
    puts "port regions: no register within $port_trace_gates gates of [lsort -dictionary $unregistered]"
}

# A register reached from several pins goes to the fence that keeps it
# nearest the farthest of them. The log names those whose pins lie farther
# apart than a run.
set reach [dict create]
dict for {inst bterms} $homes {
    set edge [edge_of [lindex $bterms 0]]
    set places [lmap bterm $bterms {expr {[edge_of $bterm] eq $edge ? [along $bterm] : [continue]}}]
    dict set reach $inst [list $edge $places]
    set spread [expr {[tcl::mathfunc::max {*}$places] - [tcl::mathfunc::min {*}$places]}]
    if {$spread > ($port_bar - $port_fence_depth) * $dbu} {
        puts [format "port regions: %s is reached from pins %.1f um apart" [$inst getName] [expr {double($spread) / $dbu}]]
    }
}

# Fences
# Each interface's pins along an edge (each lane's on the south edge) are cut
# into equal runs. A run's fence covers its stretch of the edge, the outer
# ones reaching halfway to the next interface, and goes into the core deep
# enough to hold its registers at port_fence_fill, at least
# port_fence_depth. A member then stands at most the fence's width plus its
# depth and the core margin from any pin of its run, so an interface gets
# more and shorter runs until that reach is within the bar less 1 um of
# room for every fence. Where even eight times the first count of runs
# leaves a fence too full, it is filled past port_fence_fill and the log
# says so.
set depth [expr {round($port_fence_depth * $dbu / $row_height) * $row_height}]
set margin [expr {[$core xMin] - [$die xMin]}]
set reach_limit [expr {round(($port_bar - 1.0) * $dbu) - $margin}]
set deepest [expr {round(($macro_inset - $macro_halo) * $dbu / $row_height) * $row_height}]

proc snap_down {value step} { expr {int(floor(double($value) / $step)) * $step} }
proc snap_up {value step} { expr {int(ceil(double($value) / $step)) * $step} }

proc interface_of {bterm} {
    set name [$bterm getName]
    if {[regexp {^rt_event\[(\d+)\]} $name -> bit]} {
        return rt[expr {$bit / 24}]
    }
    if {[regexp {^rt_\w+\[(\d+)\]} $name -> lane]} {
        return rt$lane
    }
    lindex [split $name _] 0
}

# Runs of each interface and their stretches of the edge, for the given
# number of runs per interface
proc cut_runs {groups counts low_limit high_limit step} {
    set runs {}
    set bounds {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set first [along [lindex $group 0]]
        set last [along [lindex $group end]]
        set count [lindex $counts $index]
        set piece [expr {double($last - $first) / $count}]
        set spare [expr {max(0, ($::reach_limit - $::depth - $piece) / 2)}]
        set outer_low [expr {$first - $spare}]
        set outer_high [expr {$last + $spare}]
        if {$index > 0} {
            set outer_low [expr {max($outer_low, ([along [lindex $groups $index-1 end]] + $first) / 2)}]
        }
        if {$index < [llength $groups] - 1} {
            set outer_high [expr {min($outer_high, ($last + [along [lindex $groups $index+1 0]]) / 2)}]
        }
        for {set part 0} {$part < $count} {incr part} {
            set low [expr {$part == 0 ? $outer_low : $first + $part * $piece}]
            set high [expr {$part == $count - 1 ? $outer_high : $first + ($part + 1) * $piece}]
            set last_part [expr {$part == $count - 1}]
            set run [lmap bterm $group {expr {[along $bterm] >= $low && ([along $bterm] < $high || $last_part) ? $bterm : [continue]}}]
            lappend runs [list $index $run]
            lappend bounds [list [expr {max($low_limit, [snap_up $low $step])}] [expr {min($high_limit, [snap_down $high $step])}]]
        }
    }
    list $runs $bounds
}

# Each register goes to the fence that keeps it nearest the farthest of the
# pins that reach it.
proc assign {edge bounds} {
    set registers_of [dict create]
    dict for {inst place} $::reach {
        lassign $place inst_edge places
        if {$inst_edge ne $edge} {
            continue
        }
        set best 0
        set best_reach inf
        for {set index 0} {$index < [llength $bounds]} {incr index} {
            lassign [lindex $bounds $index] low high
            set farthest 0
            foreach place $places {
                set farthest [expr {max($farthest, abs($place - $low), abs($place - $high))}]
            }
            if {$farthest < $best_reach} {
                set best $index
                set best_reach $farthest
            }
        }
        dict lappend registers_of $best $inst
    }
    return $registers_of
}

proc register_area {registers} {
    set area 0.0
    foreach inst $registers {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# Depth that holds the area at the fill, and the depth that the reach allows
proc fence_depths {area width} {
    set needed [expr {int(ceil($area / $::port_fence_fill / $width / $::row_height)) * $::row_height}]
    set allowed [expr {int(floor(double($::reach_limit - $width) / $::row_height)) * $::row_height}]
    list [expr {max($::depth, $needed)}] [expr {min($::deepest, $allowed)}]
}

set fences 0
set fenced 0
foreach edge {north south west} {
    set edge_ports {}
    dict for {inst bterms} $homes {
        foreach bterm $bterms {
            if {[edge_of $bterm] eq $edge} {
                lappend edge_ports $bterm
            }
        }
    }
    set edge_ports [lsort -unique -command {apply {{a b} {expr {[along $a] - [along $b]}}}} $edge_ports]

    # Interfaces in edge order
    set groups {}
    set group {}
    foreach bterm $edge_ports {
        if {[llength $group] && [interface_of $bterm] ne [interface_of [lindex $group 0]]} {
            lappend groups $group
            set group {}
        }
        lappend group $bterm
    }
    if {[llength $group]} {
        lappend groups $group
    }

    set step [expr {$edge eq "west" ? $row_height : $site_width}]
    set low_limit [expr {$edge eq "west" ? [$core yMin] : [$core xMin]}]
    set high_limit [expr {$edge eq "west" ? [$core yMax] : [$core xMax]}]
    set counts {}
    set most {}
    foreach group $groups {
        set length [expr {[along [lindex $group end]] - [along [lindex $group 0]]}]
        set count [expr {max(1, int(ceil(double($length) / ($reach_limit - $depth))))}]
        lappend counts $count
        lappend most [expr {8 * $count}]
    }
    while 1 {
        lassign [cut_runs $groups $counts $low_limit $high_limit $step] runs bounds
        set registers_of [assign $edge $bounds]
        set grow {}
        for {set index 0} {$index < [llength $runs]} {incr index} {
            set group_index [lindex $runs $index 0]
            lassign [lindex $bounds $index] low high
            set registers [expr {[dict exists $registers_of $index] ? [dict get $registers_of $index] : {}}]
            lassign [fence_depths [register_area $registers] [expr {$high - $low}]] needed allowed
            if {$needed > $allowed && [lindex $counts $group_index] < [lindex $most $group_index]} {
                lappend grow $group_index
            }
        }
        if {![llength $grow]} {
            break
        }
        foreach group_index [lsort -unique -integer $grow] {
            lset counts $group_index [expr {[lindex $counts $group_index] + 1}]
        }
    }

    for {set index 0} {$index < [llength $runs]} {incr index} {
        set run [lindex $runs $index 1]
        lassign [lindex $bounds $index] low high
        set registers [expr {[dict exists $registers_of $index] ? [dict get $registers_of $index] : {}}]
        set area [register_area $registers]
        lassign [fence_depths $area [expr {$high - $low}]] needed allowed
        set run_depth [expr {min($needed, $allowed)}]
        set note ""
        if {$needed > $allowed} {
            set note ", over the fill"
        }

        set name "port_fence_${edge}_$index"
        set region [odb::dbRegion_create $block $name]
        switch $edge {
            north { odb::dbBox_create $region $low [expr {[$core yMax] - $run_depth}] $high [$core yMax] }
            south { odb::dbBox_create $region $low [$core yMin] $high [expr {[$core yMin] + $run_depth}] }
            west { odb::dbBox_create $region [$core xMin] $low [expr {[$core xMin] + $run_depth}] $high }
        }
        foreach inst $registers {
            $region addInst $inst
        }
        puts [format "port regions: %-20s %-14s to %-14s %6.2f to %6.2f um, %.2f um deep, %3d registers, %3.0f%% full, reach %.1f um%s" \
            $name [[lindex $run 0] getName] [[lindex $run end] getName] \
            [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($run_depth) / $dbu}] \
            [llength $registers] [expr {100.0 * $area / ($high - $low) / $run_depth}] \
            [expr {double($margin + $run_depth + $high - $low) / $dbu}] $note]
        incr fences
        incr fenced [llength $registers]
    }
}
puts "port regions: $fenced registers in $fences fences"

write_db $::env(FLOW_OUTPUT)
