# Timing reports of the final layout, one mode at one corner
set clock_tree_built 1
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

set database $::env(FLOW_INPUT)
set report_dir [file dirname $::env(FLOW_OUTPUT)]
set name ${mode}_$corner
read_db $database
source $platform/setRC.tcl

# Parasitics
# The sign-off SPEF of this corner is taken only when it is newer than the
# database, because an older one belongs to an earlier layout.
set spef ""
if {[info exists ::env(FLOW_SPEF)]} {
    set spef $::env(FLOW_SPEF)
}
if {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef $spef
    set parasitics "$spef (sign-off extraction)"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set parasitics "extracted in this session with $platform/rcx_patterns.rules (no sign-off SPEF newer than the database)"
}

# Constraints
# The SDC is read after the parasitics, so that the port budgets start from the
# extracted clock arrivals.
read_sdc $::env(FLOW_SDC)

# The derates of sign-off, set again here so that the header below holds
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Operating point, from the kit's Liberty header
set liberty [open $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
set liberty_head [read $liberty 4000]
close $liberty
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty_head -> voltage]
    || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $liberty_head -> temperature]} {
    error "reports: no nominal voltage or temperature in the $corner Liberty"
}

proc header {file title} {
    global database parasitics corner voltage temperature mode
    puts $file "# $::top: $title"
    puts $file "# database    $database (netlist [file dirname $database]/${::top}_final.v)"
    puts $file "# parasitics  $parasitics"
    puts $file "# corner      $corner, ASAP7 standard cells at $voltage V and $temperature C; register files from their typical view (0.7 V, 25 C)"
    puts $file "# mode        $mode, $::env(FLOW_SDC), propagated clocks"
    puts $file "# derates     5% OCV: set_timing_derate -early 0.95 and -late 1.05 on cell and net delays"
    puts $file "#             register files 10%: set_timing_derate -cell_delay -early 0.90 and -late 1.10 on fakeregfile_64x64 and fakeregfile_128x64"
    puts $file "# timer       $::env(FLOW_TIMER_SETTINGS): inputs of a gate on one net timed one by one, as in sign-off"
    puts $file "# times in ps; written by flow/reports_timing.tcl in the layout tool"
    puts $file ""
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Worst path ends of one kind over every path group, one per endpoint
proc worst_ends {delay count} {
    set ends {}
    foreach group [sta::path_group_names] {
        lappend ends {*}[find_timing_paths -path_delay $delay -path_group [list $group] \
            -group_path_count $count -endpoint_path_count 1]
    }
    set ranked [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
    lmap item [lrange $ranked 0 [expr {$count - 1}]] {lindex $item 1}
}

# Slack summary by path group
set summary_rows {}
set totals [dict create]
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    dict set totals $check [dict create worst "" total 0.0 violators 0]
    foreach group [sta::path_group_names] {
        set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
        if {$worst eq ""} {
            continue
        }
        set failing [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        set violators 0
        foreach end $failing {
            if {[$end slack] < 0} {
                set total [expr {$total + [$end slack]}]
                incr violators
            }
        }
        set slack [$worst slack]
        lappend summary_rows [format "%-6s %-14s %10s %12s %10d" $check $group [ps $slack] [ps $total] $violators]
        set record [dict get $totals $check]
        if {[dict get $record worst] eq "" || $slack < [dict get $record worst]} {
            dict set record worst $slack
        }
        dict set record total [expr {[dict get $record total] + $total}]
        dict set record violators [expr {[dict get $record violators] + $violators}]
        dict set totals $check $record
    }
}
foreach check {setup hold} {
    if {[dict get $totals $check worst] eq ""} {
        error "reports: no $check path found in mode $mode at $corner"
    }
}

set file [open $report_dir/summary_$name.tsv w]
puts $file "mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\tsetup_violators\thold_wns_ps\thold_tns_ps\thold_violators"
set row [list $mode $corner]
foreach check {setup hold} {
    lappend row [ps [dict get $totals $check worst]] [ps [dict get $totals $check total]] [dict get $totals $check violators]
}
puts $file [join $row \t]
close $file

# Clock latency at the launching register
# Clock pins with their active edge: rise or fall and the edge time.
set active_edges [dict create]
foreach clock [all_clocks] {
    set waveform [$clock waveform]
    foreach transition {rise fall} index {0 1} {
        foreach pin [all_registers -clock_pins -${transition}_clock $clock] {
            dict set active_edges [get_full_name $pin] [list $transition [lindex $waveform $index]]
        }
    }
}

# Clock gates are no registers here and take the rising edge.
proc active_edge {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::active_edges $name]} {
        return [dict get $::active_edges $name]
    }
    return {rise 0.0}
}

proc clock_latency {pin delay} {
    set edge [active_edge $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] [lindex $edge 0] $delay]
    expr {[$path arrival] - [lindex $edge 1]}
}

# A port's inputs and outputs are timed against a reference register near the
# mean clock arrival, which stands in for the launching or capturing flop.
set references [dict create]
proc reference_latency {clock delay} {
    if {![dict exists $::references $clock]} {
        set options [at_mean_arrival $clock]
        set at [lsearch $options -reference_pin]
        if {$at < 0} {
            error "reports: no reference register for $clock"
        }
        dict set ::references $clock [lindex $options [expr {$at + 1}]]
    }
    clock_latency [dict get $::references $clock] $delay
}

# One path as a row: levels, cell and wire delay, clock latencies and skew
proc path_row {check rank end} {
    set delay [dict get {setup max hold min} $check]
    set points [get_property $end points]
    set start [get_property [lindex $points 0] pin]
    set finish [get_property [lindex $points end] pin]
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
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    set launch_latency -
    set capture_latency -
    set skew -
    if {![$end is_path_delay] && $launch_clock ne "" && $capture_clock ne ""} {
        # The launching flop's clock-to-output counts as cell delay.
        if {[$start is_top_level_port]} {
            set launch [reference_latency [get_name $launch_clock] $delay]
        } else {
            set pins [lmap pin [[$end path] pins] {get_full_name $pin}]
            set clock_pin [get_pins [lindex $pins [expr {[lsearch -exact $pins [get_full_name $start]] + 1}]]]
            set launch [clock_latency $clock_pin $delay]
            set cell [expr {$cell + [get_property [lindex $points 0] arrival] - 1e12 * [lindex [active_edge $clock_pin] 1] - 1e12 * $launch}]
        }
        set capture [$end target_clk_delay]
        set launch_latency [ps $launch]
        set capture_latency [ps $capture]
        set skew [ps [expr {$capture - $launch}]]
    }
    set clock_names [lmap clock [list $launch_clock $capture_clock] {expr {$clock eq "" ? "-" : [get_name $clock]}}]
    list $check $rank [get_full_name $start] [get_full_name $finish] {*}$clock_names [ps [$end slack]] \
        $levels [format %.1f $cell] [format %.1f $wire] $launch_latency $capture_latency $skew
}

# Paths in full and as a table
set setup_ends [worst_ends max 10]
set hold_ends [worst_ends min 10]
set hold_endpoints [worst_ends min 20]

set file [open $report_dir/paths_$name.tsv w]
puts $file [join {check rank startpoint endpoint launch_clock capture_clock slack_ps logic_levels cell_delay_ps \
    wire_delay_ps launch_latency_ps capture_latency_ps skew_ps} \t]
foreach check {setup hold} ends [list $setup_ends $hold_ends] {
    set rank 0
    foreach end $ends {
        puts $file [join [path_row $check [incr rank] $end] \t]
    }
}
close $file

set file [open $::env(FLOW_OUTPUT) w]
header $file "timing of mode $mode at $corner"
puts $file "Slack by path group (TNS and violators count failing endpoints)"
puts $file ""
puts $file [format "%-6s %-14s %10s %12s %10s" check group worst total violators]
puts $file [join $summary_rows \n]
puts $file ""

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 1 > /dev/null
puts $file "10 worst setup paths, one per endpoint"
puts $file ""
with_output_to_variable text {sta::report_path_ends $setup_ends}
puts $file $text
puts $file "10 worst hold paths, one per endpoint"
puts $file ""
with_output_to_variable text {sta::report_path_ends $hold_ends}
puts $file $text

puts $file "20 worst hold endpoints"
puts $file ""
puts $file [format "%4s %10s  %-8s %s" rank slack group "endpoint (from startpoint)"]
set rank 0
foreach end $hold_endpoints {
    puts $file [format "%4d %10s  %-8s %s (from %s)" [incr rank] [ps [$end slack]] [$end path_group_name] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
close $file

# Clock tree, functional mode at the typical corner
proc sink_cells {pin delay} {
    set edge [active_edge $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] [lindex $edge 0] $delay]
    set cells {}
    foreach step [lreverse [$path pins]] {
        if {![$step is_top_level_port] && [get_property $step direction] eq "output"} {
            set instance [$step instance]
            lappend cells "[get_full_name $instance] ([get_property $instance ref_name])"
        }
    }
    return $cells
}

if {$mode eq "func" && $corner eq "TT"} {
    set file [open $report_dir/clocks_$name.rpt w]
    header $file "clock tree in mode $mode at $corner"

    puts $file "Insertion latency at register clock pins (register files and clock gates left out)"
    puts $file ""
    puts $file [format "%-6s %6s %10s %10s %10s %10s %12s" clock sinks "min early" "max late" "mean early" "mean late" "worst slew"]
    set slew_pins {}
    set extremes [dict create]
    foreach clock {fclk tck} {
        set early {}
        set late {}
        set earliest ""
        set latest ""
        set worst_slew 0.0
        set worst_slew_pin ""
        foreach pin [all_registers -clock_pins -clock $clock] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [get_full_name $pin]
            }
            if {[get_property [$pin instance] is_memory]} {
                continue
            }
            lappend early [clock_latency $pin min]
            lappend late [clock_latency $pin max]
            if {$earliest eq "" || [lindex $early end] < [lindex $earliest 1]} {
                set earliest [list $pin [lindex $early end]]
            }
            if {$latest eq "" || [lindex $late end] > [lindex $latest 1]} {
                set latest [list $pin [lindex $late end]]
            }
        }
        if {[llength $early] == 0} {
            error "reports: no register on $clock"
        }
        puts $file [format "%-6s %6d %10s %10s %10s %10s %12.1f" $clock [llength $early] \
            [ps [lindex $earliest 1]] [ps [lindex $latest 1]] \
            [ps [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]] \
            [ps [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]] $worst_slew]
        lappend slew_pins $clock $worst_slew_pin
        dict set extremes $clock [list $latest $earliest]
    }
    puts $file ""
    puts $file "The worst slew counts every register and register-file clock pin. Its pins:"
    foreach {clock pin} $slew_pins {
        puts $file "  $clock: $pin"
    }
    puts $file ""

    # The register pair with the largest spread, whether or not a path joins them
    foreach clock {fclk tck} {
        lassign [dict get $extremes $clock] latest earliest
        puts $file "Widest register pair of $clock: [ps [expr {[lindex $latest 1] - [lindex $earliest 1]}]] from the earliest early to the latest late latency"
        foreach {role sink delay} [list latest [lindex $latest 0] max earliest [lindex $earliest 0] min] {
            puts $file "$role sink [get_full_name $sink], $delay latency [ps [lindex [expr {$role eq "latest" ? $latest : $earliest}] 1]], tree cells from the root:"
            foreach cell [sink_cells $sink $delay] {
                puts $file "    $cell"
            }
        }
        puts $file ""
    }

    puts $file "report_clock_latency"
    puts $file ""
    with_output_to_variable text {report_clock_latency -digits 1}
    puts $file [regsub -all -line {^\[INFO.*\n} $text ""]

    # The worst pair of each skew report, with the tree cells to each sink
    foreach check {setup hold} {
        puts $file "report_clock_skew -$check"
        puts $file ""
        with_output_to_variable text {report_clock_skew -$check -digits 1}
        puts $file $text
        foreach {line latency role pin} [regexp -all -inline -line {^\s*(-?[0-9.]+) (source|target) latency (\S+)} $text] {
            set delay [expr {($check eq "setup") == ($role eq "source") ? "max" : "min"}]
            puts $file "$role sink $pin, $delay latency [ps [clock_latency [get_pins $pin] $delay]], tree cells from the root:"
            foreach cell [sink_cells [get_pins $pin] $delay] {
                puts $file "    $cell"
            }
        }
        puts $file ""
    }
    puts $file "The skew reports pair every clocked check, clock-gate enables included, so a"
    puts $file "gate's clock pin near the root can form the worst pair."
    close $file
}

# Port budgets, functional mode at the slow and fast corners
# The outside delays come from the limits file. The inside budget is the rest
# of the period less the setup uncertainty.
if {$mode eq "func" && $corner in {SS FF}} {
    set file [open $report_dir/port_budgets_$name.rpt w]
    header $file "port budgets in mode $mode at $corner"
    set groups [open $::env(FLOW_PORT_GROUPS)]
    set rows [split [string trim [read $groups]] \n]
    close $groups

    set unbudgeted {fclk tck rst_n tap_trst_n}
    set claimed $unbudgeted
    puts $file [format "%-16s %-6s %-6s %-5s %9s %9s %9s %9s  %s" ports side check clock outside inside slack used "worst port"]
    set rows_written 0
    foreach row $rows {
        lassign [split $row \t] patterns unit input_value output_value
        set ports {}
        foreach port [get_ports $patterns] {
            set port_name [get_full_name $port]
            if {$port_name ni $claimed} {
                lappend ports $port
                lappend claimed $port_name
            }
        }
        set label [expr {$patterns eq "*" ? "the rest" : $patterns}]
        set sides [dict create input {} output {}]
        foreach port $ports {
            dict lappend sides [get_property $port direction] $port
        }
        foreach side {input output} {
            set members [dict get $sides $side]
            if {$members eq ""} {
                continue
            }
            foreach delay {max min} {
                # One row a clock, since the TAP and the scan ports share a group.
                foreach clock [all_clocks] {
                    set group [get_name $clock]
                    if {$side eq "input"} {
                        set end [find_timing_paths -from $members -path_delay $delay -path_group $group -group_path_count 1]
                    } else {
                        set end [find_timing_paths -to $members -path_delay $delay -path_group $group -group_path_count 1]
                    }
                    if {$end eq ""} {
                        continue
                    }
                    set port [expr {$side eq "input" ? [get_property $end startpoint] : [get_property $end endpoint]}]
                    set period [sta::time_sta_ui [$clock period]]
                    set value [expr {$side eq "input" ? $input_value : $output_value}]
                    set outside [expr {$unit eq "ns" ? $value * 1000.0 : $value / 100.0 * $period}]
                    set check [dict get {max setup min hold} $delay]
                    if {$check eq "setup"} {
                        set inside [expr {$period - $outside - 32.0}]
                        set used [expr {$inside - 1e12 * [$end slack]}]
                        puts $file [format "%-16s %-6s %-6s %-5s %9.1f %9.1f %9s %9.1f  %s" $label $side $check $group \
                            $outside $inside [ps [$end slack]] $used [get_full_name $port]]
                    } else {
                        puts $file [format "%-16s %-6s %-6s %-5s %9.1f %9s %9s %9s  %s" $label $side $check $group \
                            0.0 - [ps [$end slack]] - [get_full_name $port]]
                    }
                    incr rows_written
                }
            }
        }
    }
    if {$rows_written == 0} {
        error "reports: no path through a budgeted port"
    }
    puts $file ""
    puts $file "Outside delays are the largest external delays of the limits file, counted from"
    puts $file "the mean clock arrival at the registers. Hold assumes no outside delay. Inside is"
    puts $file "the period less the outside delay and 32 ps of setup uncertainty, and used is"
    puts $file "inside less slack. The ports [join $unbudgeted {, }] have no budget."
    close $file
}
