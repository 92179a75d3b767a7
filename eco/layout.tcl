# Metal-only change on the routed release 2.0 database: spare cells take the
# patch's function, and only the nets whose pins change are routed again.
# No cell is added, removed or moved.
set clock_tree_built 1
set corners {SS FF TT}
source flow/setup.tcl
load_stage $::env(FLOW_INPUT)
source $::env(ECO_PATCH)
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# A spare must still be a spare: inputs on its cluster's tie nets and no load
proc check_spare {inst} {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        error "eco: $name is not a spare cell"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            error "eco: spare $name already drives [$net getName]"
        }
        if {![string match spare_*_low_* [$net getName]]} {
            error "eco: spare $name has [$iterm getMTerm] on [$net getName]"
        }
    }
}

# Nets by name, new ones created on first use
set new_nets {}
proc net_for {name} {
    global block new_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "eco: no net $name"
        }
        set net [odb::dbNet_create $block $name]
        lappend new_nets $name
    }
    return $net
}

global_route -start_incremental

set touched [dict create]
# Spares, ties and tie nets are dont_touch, so that repair leaves them alone.
# They are released for the edit and held again after it.
proc move_pin {iterm net} {
    global touched
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set net_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
        $old setDoNotTouch $net_held
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_held
    dict set touched [$net getName] 1
}

set used 0
foreach {name pins} $eco_cells {
    set inst [find_inst $name]
    check_spare $inst
    foreach {pin net_name} $pins {
        move_pin [find_iterm $inst $pin] [net_for $net_name]
    }
    incr used
}
foreach {name pin net_name} $eco_reconnects {
    set inst [find_inst $name]
    if {[string match spare_* $name]} {
        error "eco: $name is a spare; list it under eco_cells"
    }
    move_pin [find_iterm $inst $pin] [net_for $net_name]
}
puts "eco: $used spare cells used, [llength $new_nets] nets added, [expr {[llength $eco_reconnects] / 3}] release pins moved"

# Every net that gained or lost a pin is routed again
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
set touched_file [open $reports/eco_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
puts "eco: [dict size $touched] nets touched, $destroyed of them had wires"

global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $reports/eco_route_drc_check.rpt
set check [open $reports/eco_route_drc_check.rpt]
puts "eco: [regexp -all {violation type} [read $check]] routing markers left"
close $check

write_db $::env(FLOW_OUTPUT)
