# Paths from each BIST controller's select flop to the macro pins, one mode at one corner
set clock_tree_built 1
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl

# Sign-off's parasitics, then the mode's constraints. A SPEF older than the
# database belongs to an earlier layout.
set spef $::env(FLOW_SPEF)
if {![file exists $spef]} {
    error "select paths: no sign-off parasitics $spef"
}
if {[file mtime $spef] < [file mtime $::env(FLOW_INPUT)]} {
    error "select paths: $spef is older than $::env(FLOW_INPUT)"
}
read_spef $spef
read_sdc $::env(FLOW_SDC)

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Macro pins that a select flop reaches through any arc, case analysis or not,
# against the ones that a timed path of this mode ends at
set file [open $::env(FLOW_OUTPUT) w]
puts $file "# mode $mode, corner $corner, constraints $::env(FLOW_SDC), parasitics $spef"
puts $file "# times in ps; written by flow/bist_select_paths.tcl"
puts $file "controller\tflops\tcheck\tmacro_pins\ttimed\tworst_slack_ps\tworst_start\tworst_end\tall_ends_worst_slack_ps"
foreach controller {north west east} {
    set flops [get_cells -hierarchical "*u_mbist_${controller}?select_q*"]
    if {[llength $flops] == 0} {
        error "select paths: no select flop in the $controller controller"
    }
    set outputs [get_pins -of_objects $flops -filter "direction == output"]
    set reached [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all]
    set macro_pins {}
    foreach pin $reached {
        if {[string match fakeregfile* [get_property [get_property $pin instance] ref_name]]} {
            lappend macro_pins $pin
        }
    }
    if {$macro_pins eq {}} {
        error "select paths: the $controller select flops reach no macro pin"
    }
    foreach delay {max min} {
        set check [dict get {max setup min hold} $delay]
        set paths [find_timing_paths -from $flops -to $macro_pins -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set ends [dict create]
        set worst ""
        foreach path $paths {
            dict set ends [get_full_name [get_property $path endpoint]] 1
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        set any [find_timing_paths -from $flops -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set row [list $controller [llength $flops] $check [llength $macro_pins] [dict size $ends]]
        if {$worst eq ""} {
            lappend row - - -
        } else {
            lappend row [ps [$worst slack]] [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]]
        }
        if {$any eq ""} {
            lappend row -
        } else {
            lappend row [ps [[lindex $any 0] slack]]
        }
        puts $file [join $row \t]
    }
}

close $file

# The worst setup and hold paths of the north controller in full
set report [file rootname $::env(FLOW_OUTPUT)].rpt
set flops [get_cells -hierarchical "*u_mbist_north?select_q*"]
report_checks -from $flops -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -from $flops -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
