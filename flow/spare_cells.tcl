# Spare cells for later metal-only changes (doc/plan-2.0.rst, Spare cells)
#
# Sourced by flow/detail_place.tcl on the globally placed, stitched design.
# Each cluster is placed at the centroid of a share of its unit's registers
# and legalized with the rest by detailed placement. Gate inputs are tied low
# by tie cells of the cluster, each driving at most 12 pins; gates, ties and
# tie nets are dont_touch, so repair neither sizes, buffers nor removes them. Flops are left free, since a dont_touch flop
# stops the tree builder; they take the clock net of the nearest register of
# their unit, their D is tied low, and they are no scan flops, so no chain
# holds them. Every spare is named spare_<cluster>_<kind>_<n>.

# Cluster contents, after the cell mix of ECO 1's cones (inverters, AND-OR
# cells, ANDs and ORs) with the usual two-input gates and buffers added
set spare_gates {
    INVx1_ASAP7_75t_R 8
    INVx2_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 3
    AND2x2_ASAP7_75t_R 3
    OR2x2_ASAP7_75t_R 2
    AND4x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 1
    AO221x1_ASAP7_75t_R 2
    AO32x1_ASAP7_75t_R 2
    AO332x1_ASAP7_75t_R 2
    OA331x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
}
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_flops 4
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pins 12

# Clusters: regular expressions on a unit's register names (the lanes' names
# may carry escaped brackets); the settings give how many clusters share each
# unit (spare_clusters)
set core [string map {. \\.} $instance_prefix]
set unit_patterns [subst -nocommands -nobackslashes {
    tracker {{^${core}u_tracker\.} {^${core}u_event_check\.}}
    lane0 {{^${core}g_lane\\?\[0\\?\]\.}}
    lane1 {{^${core}g_lane\\?\[1\\?\]\.}}
    lane2 {{^${core}g_lane\\?\[2\\?\]\.}}
    lane3 {{^${core}g_lane\\?\[3\\?\]\.}}
    regs {{^${core}u_regs\.}}
    preempt {{^${core}u_preempt\.} {^${core}u_victim\.}}
}]
set spare_units {}
foreach {unit count} $spare_clusters {
    if {![dict exists $unit_patterns $unit]} {
        error "spare cells: no unit $unit"
    }
    lappend spare_units $unit [dict get $unit_patterns $unit] $count
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    return $master
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare cells: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

# A tie net with room for this many more pins, a new tie when the last is full
proc spare_tie_net {pins} {
    global spare_block prefix x y ties tie_load spare_tie_pins spare_tie spare_count tie_net_now spare_tie_nets
    if {$tie_load + $pins > $spare_tie_pins} {
        set tie [odb::dbInst_create $spare_block [spare_master $spare_tie] ${prefix}_tie_$ties]
        set tie_net_now [odb::dbNet_create $spare_block ${prefix}_low_$ties]
        spare_connect $tie L $tie_net_now
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        lappend spare_tie_nets $tie_net_now
        incr ties
        incr spare_count
        set tie_load 0
    }
    incr tie_load $pins
    return $tie_net_now
}

set spare_block [ord::get_db_block]
set spare_tie_nets {}
set spare_count 0
set spare_flop_count 0
foreach {unit patterns clusters} $spare_units {
    # Registers of the unit with their places and clock nets, ordered by x
    set registers {}
    foreach inst [$spare_block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} {
            continue
        }
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[regexp -- $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        lappend registers [list {*}[spare_centre $inst] [$clock getNet]]
    }
    if {[llength $registers] < $clusters} {
        error "spare cells: unit $unit has [llength $registers] registers for $clusters clusters"
    }
    set registers [lsort -integer -index 0 $registers]
    set share [expr {[llength $registers] / $clusters}]
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        set group [lrange $registers [expr {$cluster * $share}] [expr {($cluster + 1) * $share - 1}]]
        set x 0
        set y 0
        foreach register $group {
            incr x [lindex $register 0]
            incr y [lindex $register 1]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        # The clock of the register nearest the centroid
        set nearest ""
        foreach register $group {
            set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance [lindex $register 2]]
            }
        }
        set clock_net [lindex $nearest 1]
        set prefix spare_${unit}_$cluster

        set ties 0
        set tie_load $spare_tie_pins

        foreach {name count} $spare_gates {
            set master [spare_master $name]
            set kind [regsub {_ASAP7_75t_.*$} $name ""]
            for {set n 0} {$n < $count} {incr n} {
                set inputs {}
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        lappend inputs [$mterm getName]
                    }
                }
                set tie_net [spare_tie_net [llength $inputs]]
                set inst [odb::dbInst_create $spare_block $master ${prefix}_${kind}_$n]
                foreach pin $inputs {
                    spare_connect $inst $pin $tie_net
                }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                $inst setDoNotTouch 1
                incr spare_count
            }
        }
        for {set n 0} {$n < $spare_flops} {incr n} {
            set tie_net [spare_tie_net 1]
            set inst [odb::dbInst_create $spare_block [spare_master $spare_flop] ${prefix}_flop_$n]
            spare_connect $inst D $tie_net
            spare_connect $inst CLK $clock_net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr spare_count
            incr spare_flop_count
        }
    }
}
# A dont_touch net takes no new pin, so the tie nets are marked last.
foreach net $spare_tie_nets {
    $net setDoNotTouch 1
}
global_connect
set spare_clusters 0
foreach {unit patterns clusters} $spare_units {
    incr spare_clusters $clusters
}
puts "spare cells: $spare_count cells ($spare_flop_count flops) in $spare_clusters clusters"
