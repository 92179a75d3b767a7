# Delays between each port and its farthest first register, and each interface's tightest path, one mode at one corner
set clock_tree_built 1
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl

# Parasitics, then constraints, as in the hand-off reports. A SPEF older
# than the database belongs to an earlier layout.
if {[file mtime $::env(FLOW_SPEF)] < [file mtime $::env(FLOW_INPUT)]} {
    error "port paths: $::env(FLOW_SPEF) is older than $::env(FLOW_INPUT)"
}
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)

proc pattern {name} {
    string map {[ \\[ ] \\]} $name
}

# Rows of scripts/port_distance.py --paths
set rows {}
set members [dict create]
set file [open $::env(FLOW_PATHS)]
foreach line [split [read $file] \n] {
    if {$line ne "" && ![string match #* $line]} {
        set row [split $line \t]
        lappend rows $row
        dict lappend members [lrange $row 0 1] [lindex $row 2]
    }
}
close $file
if {$rows eq {}} {
    error "port paths: no row in $::env(FLOW_PATHS)"
}

# Worst of the paths that come back, one for each path group
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Slack, gates, gate delay, clock-to-output, wire delay and their sum. Every
# step into a pin is wire and every step out of a cell is a gate. The path
# of an output starts at the register's output pin, so its clock-to-output
# is counted from the latest clock edge at the clock pin before it.
proc delays {path direction} {
    set points [get_property $path points]
    set previous [get_property [lindex $points 0] arrival]
    set clock_to_output -
    if {$direction eq "out"} {
        set pins [[$path path] pins]
        set names [lmap pin $pins {get_full_name $pin}]
        set start [get_full_name [get_property [lindex $points 0] pin]]
        set clock_pin [lindex $pins [expr {[lsearch -exact $names $start] + 1}]]
        set edge ""
        foreach transition {rise fall} {
            set arrival [expr {1e12 * [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] $transition max] arrival]}]
            if {$arrival <= $previous && ($edge eq "" || $arrival > $edge)} {
                set edge $arrival
            }
        }
        set clock_to_output [format %.1f [expr {$previous - $edge}]]
    }
    set gates 0
    set gate_delay 0.0
    set wire_delay 0.0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr gates
            set gate_delay [expr {$gate_delay + $arrival - $previous}]
        } else {
            set wire_delay [expr {$wire_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set total [expr {$gate_delay + $wire_delay + ($clock_to_output eq "-" ? 0 : $clock_to_output)}]
    list [format %.1f [expr {1e12 * [$path slack]}]] $gates [format %.1f $gate_delay] $clock_to_output \
        [format %.1f $wire_delay] [format %.1f $total]
}

# Distance from the port's pin to the register's centre, in um
proc distance {port register} {
    set block [ord::get_db_block]
    set pin [[$block findBTerm [get_full_name $port]] getBBox]
    set cell [[$block findInst [get_full_name $register]] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    format %.1f [expr {(abs([$pin xCenter] - [$cell xCenter]) + abs([$pin yCenter] - [$cell yCenter])) / double($dbu)}]
}

set out [open $::env(FLOW_OUTPUT) w]
puts $out "# $::env(FLOW_INPUT) with $::env(FLOW_SPEF), mode $mode, corner $corner, setup, 5% OCV, times in ps"
puts $out "# written by flow/port_paths.tcl from $::env(FLOW_PATHS)"
puts $out [join {interface direction port register distance_um kind slack gates gate_delay clock_to_output wire_delay total} \t]

# Each port to its farthest register
set untimed 0
foreach row $rows {
    lassign $row interface direction port_name register_name distance - worst
    if {$register_name eq "-"} {
        continue
    }
    set port [get_ports [pattern $port_name]]
    set register [get_cells [pattern $register_name]]
    if {[llength $port] != 1 || [llength $register] != 1} {
        error "port paths: $port_name or $register_name is not in the database"
    }
    if {$direction eq "in"} {
        set path [worst_path [find_timing_paths -from $port -to $register -path_delay max -group_path_count 1]]
    } else {
        set path [worst_path [find_timing_paths -from $register -to $port -path_delay max -group_path_count 1]]
    }
    set kind [expr {$worst eq "worst" ? "farthest" : "port"}]
    if {$path eq ""} {
        puts $out [join [list $interface $direction $port_name $register_name $distance $kind untimed - - - - -] \t]
        incr untimed
        continue
    }
    puts $out [join [list $interface $direction $port_name $register_name $distance $kind {*}[delays $path $direction]] \t]
}

# The path with the least slack through each interface's ports, to or from
# any register
dict for {key names} $members {
    lassign $key interface direction
    set ports [get_ports [lmap name $names {pattern $name}]]
    if {$direction eq "in"} {
        set path [worst_path [find_timing_paths -from $ports -path_delay max -group_path_count 1]]
    } else {
        set path [worst_path [find_timing_paths -to $ports -path_delay max -group_path_count 1]]
    }
    if {$path eq ""} {
        puts $out [join [list $interface $direction - - - tightest untimed - - - - -] \t]
        continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$direction eq "in"} {
        lassign [list $start [$end instance]] port register
    } else {
        lassign [list $end [$start instance]] port register
    }
    puts $out [join [list $interface $direction [get_full_name $port] [get_full_name $register] \
        [distance $port $register] tightest {*}[delays $path $direction]] \t]
}
close $out
puts "port paths: [llength $rows] rows, $untimed untimed in $mode, written to $::env(FLOW_OUTPUT)"
