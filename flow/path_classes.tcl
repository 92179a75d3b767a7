# Failing setup paths of one mode at one corner, grouped into classes
#
# A class is the pair (start, end) with bit indices and the synthesis suffix
# taken off the names, so that the 128 bits of one register count as one end.
# Each class gives the number of failing endpoints, the worst slack, and the
# levels, cell and wire delay of its worst path. Before the clock tree
# (FLOW_STAGE placed) clocks are ideal and wires are estimated from the
# placement; after it, clocks are propagated and wires extracted.
#
# FLOW_INPUT database, FLOW_SDC mode SDC, FLOW_MODE, FLOW_CORNER,
# FLOW_STAGE placed or routed, FLOW_OUTPUT report, FLOW_LIMIT_PS slack below
# which an endpoint counts (default 0).
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set stage $::env(FLOW_STAGE)
set clock_tree_built [expr {$stage ne "placed"}]
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
set limit 0.0
if {[info exists ::env(FLOW_LIMIT_PS)]} {
    set limit $::env(FLOW_LIMIT_PS)
}
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl
switch $stage {
    placed {
        estimate_parasitics -placement
        set parasitics "estimated from the placement, ideal clocks"
    }
    routed {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        set parasitics "extracted with $platform/rcx_patterns.rules, propagated clocks"
    }
    global_route {
        estimate_parasitics -global_routing
        set parasitics "estimated from the global routes, propagated clocks"
    }
    default {
        error "path_classes: stage $stage is not placed, global_route or routed"
    }
}
read_sdc $::env(FLOW_SDC)
# The sign-off derates, as in flow/reports_timing.tcl
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# A pin's class name: hierarchy kept, bit indices as [*], suffixes and the
# cell's pin dropped
proc class_name {pin} {
    set name [get_full_name $pin]
    if {![$pin is_top_level_port]} {
        set name [regsub {/[^/]+$} $name ""]
    }
    set name [regsub {\$.*$} $name ""]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {\.[0-9]+\.} $name {.*.} name
    return $name
}

proc path_figures {end} {
    set points [get_property $end points]
    set levels 0
    set cell 0.0
    set wire 0.0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr levels
            set cell [expr {$cell + $step}]
        } else {
            set wire [expr {$wire + $step}]
        }
    }
    list $levels [format %.1f $cell] [format %.1f $wire]
}

set ends {}
foreach group [sta::path_group_names] {
    lappend ends {*}[find_timing_paths -path_delay max -path_group [list $group] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
}
set classes [dict create]
foreach end $ends {
    set points [get_property $end points]
    set key [list [class_name [get_property [lindex $points 0] pin]] [class_name [get_property $end endpoint]]]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $end]
    }
    lassign [dict get $classes $key] count worst
    incr count
    if {[$end slack] < [$worst slack]} {
        set worst $end
    }
    dict set classes $key [list $count $worst]
}
set rows {}
dict for {key value} $classes {
    lassign $value count worst
    lappend rows [list [$worst slack] $count {*}$key {*}[path_figures $worst] \
        [get_full_name [get_property [lindex [get_property $worst points] 0] pin]] [get_full_name [get_property $worst endpoint]]]
}
set rows [lsort -real -index 0 $rows]

set worst_all ""
foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst_all eq "" || [$end slack] < [$worst_all slack]} {
        set worst_all $end
    }
}
set file [open $::env(FLOW_OUTPUT) w]
puts $file "# $top: setup path classes, mode $mode at $corner, endpoints with slack below $limit ps"
puts $file "# database    $::env(FLOW_INPUT) ($stage)"
puts $file "# parasitics  $parasitics"
puts $file "# SDC         $::env(FLOW_SDC); 5% OCV, register files 10%"
puts $file "# worst slack [ps [$worst_all slack]] ps; [llength $ends] endpoints below the limit in [llength $rows] classes"
puts $file "# times in ps; written by flow/path_classes.tcl in the layout tool"
puts $file [join {worst_slack_ps endpoints start end levels cell_ps wire_ps worst_start worst_end} \t]
foreach row $rows {
    puts $file [join [list [ps [lindex $row 0]] {*}[lrange $row 1 end]] \t]
}
close $file
puts "path_classes: [llength $ends] endpoints in [llength $rows] classes, worst [ps [$worst_all slack]] ps"
