# Scan chains by placement, and the scan_en buffer tree
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_repeater {master} {
    regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

# Clock of a flop: the port behind its clock pin, through gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan: no clock port behind net [$net getName]"
}

# Scan flops by clock
set flops_of [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops_of $clock $inst
    dict set by_name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
}
dict for {clock flops} $flops_of {
    puts "scan: [llength $flops] scan flops on $clock"
}
if {[lsort [dict keys $flops_of]] ne {fclk tck}} {
    error "scan: scan flops on clocks [dict keys $flops_of], expected fclk and tck"
}

# Units of the chains
# A synchronizer's first stage is stitched straight into its own second stage,
# so its output never reaches another flop or a scan_out port.
set partner [dict create]
dict for {name inst} $by_name {
    if {[regexp {^(.*)\.first_stage(\[\d+\])?$} $name -> prefix bit]} {
        set second "$prefix.sync_out$bit"
        if {![dict exists $by_name $second]} {
            error "scan: $name has no second stage $second"
        }
        dict set partner [$inst getName] [dict get $by_name $second]
    }
}
set seconds [lmap inst [dict values $partner] {$inst getName}]

proc units_of {flops} {
    set units {}
    foreach inst $flops {
        if {[$inst getName] in $::seconds} {
            continue
        }
        set members [list $inst]
        if {[dict exists $::partner [$inst getName]]} {
            lappend members [dict get $::partner [$inst getName]]
        }
        lassign [centre $inst] x y
        lappend units [list $x $y $members]
    }
    return $units
}

proc expand {units} {
    set flops {}
    foreach unit $units {
        lappend flops {*}[lindex $unit 2]
    }
    return $flops
}

proc size_of {units} {
    llength [expand $units]
}

# Fabric chains
# The fabric flops are cut into horizontal bands of equal count, one chain a
# band. Each chain runs east along the lower half of its band and back west
# along the upper half, so that it starts and ends near the west pins.
set fabric_units [lsort -integer -index 1 [units_of [dict get $flops_of fclk]]]
set fabric_chains [expr {$scan_chains - 1}]
set total [size_of $fabric_units]
set bands {}
set band {}
set count 0
foreach unit $fabric_units {
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= round(double([llength $bands] + 1) * $total / $fabric_chains)} {
        lappend bands $band
        set band {}
    }
}
if {[llength $band]} {
    lappend bands $band
}
if {[llength $bands] != $fabric_chains} {
    error "scan: [llength $bands] fabric bands, expected $fabric_chains"
}

set ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
    if {$index != $test_clock_chain} {
        lappend ports [list $index [lindex [pin_centre scan_in\[$index\]] 1]]
    }
}
set ports [lsort -integer -index 1 $ports]

set chains [dict create]
foreach band $bands port $ports {
    set half [expr {[size_of $band] / 2}]
    set lower {}
    set upper {}
    foreach unit $band {
        if {[size_of $lower] < $half} {
            lappend lower $unit
        } else {
            lappend upper $unit
        }
    }
    set order [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]]
    dict set chains [lindex $port 0] [expand $order]
}

# Test clock chain
# Falling-edge flops shift first, so that no rising-edge flop ahead of them
# overwrites a bit before it is taken. The rest follow by nearest neighbour
# from the scan_in pin.
set falling {}
set rising {}
foreach unit [units_of [dict get $flops_of tck]] {
    if {[string match SDFL* [[[lindex $unit 2 0] getMaster] getName]]} {
        lappend falling $unit
    } elseif {[string match SDFL* [[[lindex $unit 2 end] getMaster] getName]]} {
        error "scan: [[lindex $unit 2 end] getName] ends a unit on a falling edge"
    } else {
        lappend rising $unit
    }
}
set order $falling
lassign [pin_centre scan_in\[$test_clock_chain\]] x y
if {[llength $falling]} {
    lassign [lindex $falling end] x y
}
while {[llength $rising]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $rising {
        set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set unit [lindex $rising $best]
    set rising [lreplace $rising $best $best]
    lappend order $unit
    lassign $unit x y
}
dict set chains $test_clock_chain [expand $order]

# Chain limits
dict for {index flops} $chains {
    if {[llength $flops] > $scan_chain_length} {
        error "scan: chain $index has [llength $flops] flops, over $scan_chain_length"
    }
    if {[dict exists $partner [[lindex $flops end] getName]]} {
        error "scan: chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
}

# Stitching
# SDFH and SDFL have only QN, so each stage inverts the shifted data.
set tie_nets {}
dict for {index flops} $chains {
    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL"} {
            lappend tie_nets $old
            $scan_input disconnect
        }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_[$index]_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low through a port buffer, whose input now takes the chain.
    set port_net [[$block findBTerm scan_out\[$index\]] getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getMaster]] || [regexp {INV} [[$driver getMaster] getName]]} {
        error "scan: scan_out\[$index\] is not driven by a port buffer"
    }
    set buffer_input [$driver findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
}

# Tie cells left without loads
set removed 0
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
            incr removed
        }
        odb::dbNet_destroy $net
    }
}
puts "scan: $removed tie cells removed"

# scan_en buffer tree
# Placement buffered scan_en for its own estimate. That network is taken out and
# rebuilt as a tree by location: leaves of at most scan_enable_leaf pins,
# branches of at most eight.
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
set repeaters {}
set nets [list [list $scan_enable 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            lappend repeaters $inst
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(CK)?INV} [$master getName]]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
            lappend sinks $iterm
        } else {
            error "scan: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] (inverted $inverted)"
        }
    }
}
foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}
puts "scan: scan_en had [llength $repeaters] buffers and [llength $sinks] loads"

set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx6f_ASAP7_75t_L]
set tree_buffers 0

proc split_half {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc add_buffer {master points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    set name scan_enable_buffer_$::tree_buffers
    incr ::tree_buffers
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm Y] connect $net
    foreach point $points {
        [lindex $point 2] connect $net
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    list [expr {$x / $count}] [expr {$y / $count}] [$inst findITerm A]
}

# Each point is {x y input pin}. Returns the inputs of the subtrees that drive them.
proc build_tree {points} {
    if {[llength $points] <= $::scan_enable_leaf} {
        return [list [add_buffer $::leaf_master $points]]
    }
    set groups [list $points]
    while {[llength $groups] < 8 && [llength [lindex $groups 0]] > $::scan_enable_leaf} {
        set next {}
        foreach group $groups {
            lappend next {*}[split_half $group]
        }
        set groups $next
    }
    set inputs {}
    foreach group $groups {
        lappend inputs {*}[build_tree $group]
    }
    return [list [add_buffer $::branch_master $inputs]]
}

set points [lmap iterm $sinks {
    set inst [$iterm getInst]
    concat [centre $inst] [list $iterm]
}]
set root [lindex [build_tree $points] 0]
[lindex $root 2] connect $scan_enable
puts "scan: scan_en tree of $tree_buffers buffers"

# Chain map
set map_file [file join [file dirname $::env(FLOW_OUTPUT)] scan_chains.tsv]
set map [open $map_file w]
puts $map "# Scan chains of $top, ordered from scan_in to scan_out. Every flop drives the next one's SI from QN, so the data inverts at each stage."
puts $map "chain\tposition\tflop\tclock"
dict for {index flops} [lsort -stride 2 -integer -index 0 $chains] {
    set position 0
    foreach inst $flops {
        set clock [expr {$index == $test_clock_chain ? "tck" : "fclk"}]
        puts $map "$index\t$position\t[string map {\\ {}} [$inst getName]]\t$clock"
        incr position
    }
}
close $map

set lengths [lmap {index flops} $chains {llength $flops}]
puts "scan: [dict size $chains] chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, chain $test_clock_chain on tck"

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file rootname $::env(FLOW_OUTPUT)].v
