# Clock trees of fclk and tck, then setup and hold repair on the built trees
set corners {SS FF TT}
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Register file clocks
# The tree builder would give the register files a macro tree of their own,
# which runs well ahead of the flops. Their clock pins come off here and are
# fed from their own gated branch once the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set branch [[$inst findITerm rclk] getNet]
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] disconnect
    }
    lappend macro_clocks [list $inst $branch]
}

# Trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_slew $clock_max_slew -max_skew $clock_max_skew

# Leaves of each branch: tree nets that reach register clock pins, by their driver's place
proc branch_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Each register file gets a buffer of its own beside its clock pins, driven
# from the net ahead of the nearest leaf of its branch, so it sees about the
# leaf's arrival. Hung on the leaf itself, the 50 fF of its two clock pins
# slowed the leaf's edge past the slew limit, and a buffer the size of the
# leaf's driver still left them slow.
set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_clocks {
    lassign $entry inst branch
    set pin_box [[lindex [[[$inst findITerm rclk] getMTerm] getMPins] 0] getBBox]
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set x [expr {$mirrored ? [$box xMax] : [$box xMin]}]
    set y [expr {[$box yMin] + [$pin_box yMin]}]
    set best NULL
    set best_distance inf
    foreach leaf [branch_leaves $branch] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [centre $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "clock tree: no leaf of [$branch getName] for [$inst getName]"
    }
    set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clock_buffer_$name]
    set net [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $net
    }
    set offset [expr {$mirrored ? round(1.5 * $dbu) : -round(2.0 * $dbu)}]
    $buffer setLocation [expr {$x + $offset}] $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s fed beside its pins from the net of %s, %.1f um away" [$inst getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/clock_tree_skew.rpt
report_clock_latency -digits 1 >> $reports/clock_tree_skew.rpt

# Setup, then hold at every corner
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legal placement
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/clock_tree_timing.rpt
report_tns -digits 1 >> $reports/clock_tree_timing.rpt
report_worst_slack -min -digits 1 >> $reports/clock_tree_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/clock_tree_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/clock_tree_timing.rpt
report_clock_skew -digits 1 >> $reports/clock_tree_skew.rpt
report_clock_latency -digits 1 >> $reports/clock_tree_skew.rpt
report_design_area > $reports/clock_tree_area.rpt
report_cell_usage >> $reports/clock_tree_area.rpt

write_db $::env(FLOW_OUTPUT)
