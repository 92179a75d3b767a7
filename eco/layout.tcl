# ECO 1 on the routed release 1.0 layout: new cells from eco/splice.py placed
# in free sites, 1.0 cells locked in place, touched nets rerouted
set clock_tree_built 1
set corners {SS FF TT}
source flow/setup.tcl
load_stage $::env(FLOW_INPUT)
source $::env(ECO_FRAGMENT)
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}

proc report_slack {file} {
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay min -group_path_count 10 -format end >> $file
}

# Names as the scan map writes them, without the escapes of the database
proc plain {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

extract
report_slack $reports/eco1_before.rpt
puts [format "eco1: setup %.1f ps, hold %.1f ps before" [sta::worst_slack -max] [sta::worst_slack -min]]

# Fillers are recorded before they come out, and those that still fit go
# back under their own names, so that only the sites the new cells take get
# new fillers.
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

proc fillers_out {} {
    global block fillers
    set fillers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} {
            lassign [$inst getLocation] x y
            lappend fillers [list [$inst getName] $master $x $y [$inst getOrient] [[$inst getMaster] getWidth]]
        }
    }
    remove_fillers
}

proc fillers_back {prefix} {
    global block db fillers filler_masters
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set occupied [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
    set starts [dict create]
    dict for {y intervals} $occupied {
        set intervals [lsort -integer -index 0 $intervals]
        dict set occupied $y $intervals
        dict set starts $y [lmap interval $intervals {lindex $interval 0}]
    }
    set restored 0
    foreach filler $fillers {
        lassign $filler name master_name x y orient width
        if {[dict exists $starts $y]} {
            set index [lsearch -bisect -integer [dict get $starts $y] [expr {$x + $width - 1}]]
            if {$index >= 0 && [lindex [dict get $occupied $y] $index 1] > $x} {
                continue
            }
        }
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement -prefix $prefix $filler_masters
    puts "eco1: $restored of [llength $fillers] fillers put back, the rest new ($prefix)"
}

# The 1.0 cells are locked and untouchable, and so are the 1.0 nets that the
# patch leaves alone, so that repair works on the new logic only.
set released {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        lappend released $inst [$inst getPlacementStatus]
    }
}
set released_nets [lmap net [$block getNets] {$net getName}]

proc lock_released {touched} {
    global block released released_nets
    foreach {inst status} $released {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
    foreach name $released_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $touched $name] && [$net getSigType] ni {POWER GROUND CLOCK}} {
            $net setDoNotTouch 1
        }
    }
}

proc unlock_released {} {
    global block released released_nets
    foreach {inst status} $released {
        $inst setDoNotTouch 0
        $inst setPlacementStatus $status
    }
    foreach name $released_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}

# Wire length of every routed net, to find the 1.0 nets that the router
# moves as neighbours
set routed_length [dict create]
foreach name $released_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        dict set routed_length $name [$wire getLength]
    }
}

fillers_out
global_route -start_incremental
foreach {inst status} $released {
    $inst setPlacementStatus LOCKED
}

# Nets and cells of the patch
set nets [dict create]
foreach name $eco_nets {
    dict set nets $name [odb::dbNet_create $block $name]
}

proc resolve {ref} {
    global block nets
    lassign $ref kind name pin
    switch $kind {
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco1: no instance $name"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            set net [dict get $nets $kind]
        }
    }
    if {$net eq "NULL"} {
        error "eco1: $ref has no net"
    }
    return $net
}

set touched [dict create]
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin ref} $pins {
        set net [resolve $ref]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend new_insts $inst
}

set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master_name gate d qn
    # Brackets are escaped as in the names that the 1.0 netlist brought in,
    # so that a DEF reader takes the name whole, not as a bus bit.
    regsub -all {([][])} $name {\\\1} name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    [$inst findITerm D] connect [resolve $d]
    [$inst findITerm QN] connect [resolve $qn]
    lappend new_insts $inst
    lappend new_flops $inst $gate
}

# Edits of 1.0 gates, after every new cell has read the nets they had
foreach edit $eco_reconnects {
    lassign $edit name pin ref
    set iterm [[$block findInst $name] findITerm $pin]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $ref]
}
puts "eco1: [llength $new_insts] cells and [llength $eco_nets] nets added, [llength $eco_reconnects] pins reconnected"

proc nearest {items point} {
    lassign $point x y
    set best ""
    set best_distance 1e18
    foreach {item item_point} $items {
        lassign $item_point item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    return $best
}

# Leaf nets of a clock gate's tree: nets that drive flops, reached through
# the tree's buffers. A leaf of a register file's clock is left out.
proc clock_leaves {gate} {
    global block
    set leaves {}
    set queue [list [[[$block findInst $gate] findITerm GCLK] getNet]]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK"} {
                # a leaf of a register file's clock is left alone
                set drives_register 0
                break
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
                set drives_register 1
            } elseif {[string match {BUF*} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [location [$iterm getInst]]
        }
    }
    error "eco1: clock net [$net getName] has no driver"
}

set leaves [dict create]
proc gate_leaves {gate} {
    global leaves
    if {![dict exists $leaves $gate]} {
        set items {}
        foreach net [clock_leaves $gate] {
            lappend items $net [driver_location $net]
        }
        if {$items eq {}} {
            error "eco1: clock gate $gate has no leaf net"
        }
        dict set leaves $gate $items
        puts "eco1: clock gate $gate has [expr {[llength $items] / 2}] leaf nets"
    }
    return [dict get $leaves $gate]
}

# Start locations: each new cell at the mean of its neighbours, the 1.0 pins
# fixed, repeated so that a cone spreads between its ends. Nets of more than
# 16 pins (reset, scan enable) say nothing about where a cell belongs.
set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set position [dict create]
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_insts {
    set name [$inst getName]
    set fixed {}
    set movable {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_name [$other_inst getName]
            if {$other_name eq $name} {
                continue
            }
            if {[dict exists $is_new $other_name]} {
                lappend movable $other_name
            } else {
                lappend fixed [location $other_inst]
            }
        }
    }
    dict set anchors $name $fixed
    dict set neighbours $name $movable
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
    dict set position [$inst getName] $center
}
set pinned [dict create]
proc relax {rounds} {
    global new_insts anchors neighbours position pinned
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $new_insts {
            set name [$inst getName]
            if {[dict exists $pinned $name]} {
                continue
            }
            set points [dict get $anchors $name]
            foreach other [dict get $neighbours $name] {
                lappend points [dict get $position $other]
            }
            if {$points eq {}} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach point $points {
                lassign $point x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            dict set position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
    }
}
relax 30

# Each new flop goes to the driver of the nearest leaf of its clock gate, so
# that its clock wire is as short as those of the 1.0 flops on that leaf, and
# the cones settle again around the flops so placed.
foreach {inst gate} $new_flops {
    set name [$inst getName]
    set net [nearest [gate_leaves $gate] [dict get $position $name]]
    dict set position $name [dict get [gate_leaves $gate] $net]
    dict set pinned $name 1
}
relax 10

# A gate that drives an edited 1.0 pin sits at that pin's cell, so that the
# edit adds one gate and no wire to the 1.0 path.
foreach edit $eco_reconnects {
    lassign $edit name pin ref
    foreach iterm [[resolve $ref] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set position [[$iterm getInst] getName] [location [$block findInst $name]]
        }
    }
}

# The mean places the inner gates of a cone together. They are spread so that
# no 5 x 5 um bin takes more than 8 new cells, each cell going to the nearest
# bin with room, which keeps the added pins to what the routing around can
# take.
set bin_size 5000
set bin_capacity 8
set bin_count [dict create]
set x_bins [expr {([$core xMax] - [$core xMin]) / $bin_size}]
set y_bins [expr {([$core yMax] - [$core yMin]) / $bin_size}]
set flops_first [dict keys $pinned]
foreach inst $new_insts {
    if {![dict exists $pinned [$inst getName]]} {
        lappend flops_first [$inst getName]
    }
}
foreach name $flops_first {
    set inst [$block findInst $name]
    lassign [dict get $position [$inst getName]] x y
    set bin_x [expr {max(0, min($x_bins - 1, int(($x - [$core xMin]) / $bin_size)))}]
    set bin_y [expr {max(0, min($y_bins - 1, int(($y - [$core yMin]) / $bin_size)))}]
    set placed 0
    for {set radius 0} {!$placed && $radius < 40} {incr radius} {
        set best ""
        set best_distance 1e18
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
            foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
                set cell_x [expr {$bin_x + $dx}]
                set cell_y [expr {$bin_y + $dy}]
                if {$cell_x < 0 || $cell_y < 0 || $cell_x >= $x_bins || $cell_y >= $y_bins} {
                    continue
                }
                set key "$cell_x $cell_y"
                if {[dict exists $bin_count $key] && [dict get $bin_count $key] >= $bin_capacity} {
                    continue
                }
                set center_x [expr {[$core xMin] + ($cell_x + 0.5) * $bin_size}]
                set center_y [expr {[$core yMin] + ($cell_y + 0.5) * $bin_size}]
                set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
                if {$distance < $best_distance} {
                    set best [list $key $center_x $center_y]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            lassign $best key center_x center_y
            dict incr bin_count $key
            if {$radius > 0} {
                dict set position [$inst getName] [list $center_x $center_y]
            }
            set placed 1
        }
    }
}

foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect

# New cells keep two free sites on each side, so that the nets that they add
# to a crowded area find room on the lower layers.
proc pad_new_cells {} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {LOCKED FIRM} && ![string match FILLER* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $names] -left 2 -right 2
}
pad_new_cells
detailed_placement
check_placement -verbose

# A new load on a 1.0 net that repair has buffered takes the nearest net of
# that buffer tree, which carries the same value, so that the root of a wide
# net (reset, register outputs of the read decode) gains no far load.
proc buffer_tree {net} {
    set tree {}
    set queue [list $net]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$driver ne ""} {
            lappend tree $net [location $driver]
        }
    }
    return $tree
}

set moved_taps 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $nets [$net getName]]
            || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set tree [buffer_tree $net]
        if {[llength $tree] <= 2} {
            continue
        }
        # Only a far root is worth a buffer's delay: a near one is kept.
        set point [location $inst]
        set best [nearest $tree $point]
        lassign $point x y
        lassign [dict get $tree $net] root_x root_y
        lassign [dict get $tree $best] best_x best_y
        set root_distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
        set best_distance [expr {abs($best_x - $x) + abs($best_y - $y)}]
        if {$best ne $net && $root_distance > 40000 && $best_distance < $root_distance - 20000} {
            $iterm disconnect
            $iterm connect $best
            dict set touched [$best getName] $best
            incr moved_taps
        }
    }
}
puts "eco1: $moved_taps loads moved to a nearer net of their buffer tree"

# Clock: the leaf net nearest to each new flop
foreach {inst gate} $new_flops {
    set net [nearest [gate_leaves $gate] [location $inst]]
    [$inst findITerm CLK] connect $net
    dict set touched [$net getName] $net
}

# Scan: enable from the nearest scan flop, and a place in the chain of the
# nearest scan flop with room, ahead of that flop
set chain_of [dict create]
set chain_length [dict create]
set chain_order [dict create]
set chain_clock [dict create]
set chain_file [open $::env(ECO_SCAN_CHAINS)]
set chain_header {}
while {[gets $chain_file line] >= 0} {
    if {[string match #* $line] || [string match chain* $line]} {
        lappend chain_header $line
        continue
    }
    lassign [split $line \t] chain position flop clock
    dict set chain_of $flop $chain
    dict incr chain_length $chain
    dict lappend chain_order $chain $flop
    dict set chain_clock $flop $clock
}
close $chain_file

set scan_flops {}
foreach flop [dict keys $chain_of] {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
        error "eco1: chain flop $flop is missing"
    }
    lappend scan_flops $inst [location $inst]
}
foreach {inst gate} $new_flops {
    set candidates {}
    foreach {flop point} $scan_flops {
        set name [plain $flop]
        if {[dict get $chain_clock $name] eq "fclk" && [dict get $chain_length [dict get $chain_of $name]] < $scan_chain_length} {
            lappend candidates $flop $point
        }
    }
    set next [nearest $candidates [location $inst]]
    set chain [dict get $chain_of [plain $next]]
    set enable [[$next findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    set next_si [$next findITerm SI]
    set link [$next_si getNet]
    $next_si disconnect
    [$inst findITerm SI] connect $link
    $next_si connect [[$inst findITerm QN] getNet]
    dict set chain_of [plain $inst] $chain
    dict incr chain_length $chain
    set order [dict get $chain_order $chain]
    set index [lsearch -exact $order [plain $next]]
    dict set chain_order $chain [linsert $order $index [plain $inst]]
    dict set chain_clock [plain $inst] [dict get $chain_clock [plain $next]]
    dict set touched [$link getName] $link
    dict set touched [$enable getName] $enable
    lappend scan_flops $inst [location $inst]
    puts "eco1: [plain $inst] ahead of [plain $next] in chain $chain"
}
set chain_file [open $::env(ECO_SCAN_CHAINS_OUT) w]
puts $chain_file [join $chain_header \n]
foreach chain [lsort -integer [dict keys $chain_order]] {
    set position 0
    foreach flop [dict get $chain_order $chain] {
        puts $chain_file [join [list $chain $position $flop [dict get $chain_clock $flop]] \t]
        incr position
    }
}
close $chain_file

foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
global_connect

# Slew, capacitance, fanout and setup of the new nets on placement
# estimates, with 20 ps kept for the detours of routing; hold is repaired on
# the extracted wires after routing
lock_released $touched
estimate_parasitics -placement
repair_design
# The repair weighs area against slack, and the few new paths that miss are
# worth more area than its default allows.
set_opt_config -area_per_period 30
repair_timing -setup -setup_margin 20
pad_new_cells
detailed_placement
check_placement -verbose

# Route the touched nets and the new ones
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    # repair may have taken a touched net out with its buffer
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    dict set touched $name $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco1: [dict size $touched] nets touched, $rerouted of them had wires"
global_route -end_incremental
detailed_route -output_drc $reports/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1

unlock_released
fillers_back ECO1_FILL_
global_connect
write_db $::env(FLOW_OUTPUT)

# 1.0 nets whose wires the router changed join the nets that repair may
# buffer, since a detour can break a slew or hold margin of the release.
set moved 0
foreach name $released_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name] || ![dict exists $routed_length $name] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[[$net getWire] getLength] != [dict get $routed_length $name]} {
        dict set touched $name $net
        incr moved
    }
}
puts "eco1: $moved nets that the change left alone were rerouted as neighbours"

# Timing and limits on extracted wires, and a repair round as in the 1.0 ECO
# stage
extract
report_slack $reports/eco1_routed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_routed_limits.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco1: setup %.1f ps, hold %.1f ps routed" $setup $hold]

# Repair round: limits, setup and hold to the release's margin, on the new
# nets and the ones the router moved. Cells of the first round stay where
# they were routed.
fillers_out
global_route -start_incremental
lock_released $touched
set before [dict create]
set first_round {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend first_round $inst
    }
}
repair_design
if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
pad_new_cells
detailed_placement
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco1_repair_drc.rpt -droute_end_iter 64 -verbose 1
unlock_released
foreach inst $first_round {
    $inst setPlacementStatus PLACED
}
fillers_back ECO1_FILL2_
global_connect
write_db $::env(FLOW_OUTPUT)
extract
report_slack $reports/eco1_repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_repaired_limits.rpt
puts [format "eco1: setup %.1f ps, hold %.1f ps after the repair round" [sta::worst_slack -max] [sta::worst_slack -min]]
