# Worst setup and hold slack at every port, from the final layout or from its timing model
set clock_tree_built 1
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set side $::env(FLOW_SIDE)

# Port budgets
# Both sides take the mode's port delays from the clock edge at the port, not
# from the mean register arrival: a model has no registers to refer to. The
# helper file is still read on the layout side for everything else it defines.
rename source tcl_source
proc source {args} {
    set file [lindex $args end]
    if {[file tail $file] eq "sdc.tcl" && $::side eq "model"} {
        proc ::at_mean_arrival {clock} { list -clock $clock }
        return
    }
    uplevel 1 [list tcl_source {*}$args]
    if {[file tail $file] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} { list -clock $clock }
    }
}

if {$side eq "layout"} {
    source [file join [file dirname [info script]] setup.tcl]
    read_db $::env(FLOW_INPUT)
    read_spef -corner $corner $::env(FLOW_SPEF)
} else {
    read_liberty $::env(FLOW_LIBERTY)
    read_verilog $::env(FLOW_WRAPPER)
    link_design $::env(FLOW_TOP)_top

    # The model holds the mode's case analysis and has no internal pins, so
    # those commands are passed over here. The derates stay: the model's
    # clock-to-output arcs carry none, and a chip derates the block's cell
    # like any other.
    rename set_case_analysis model_set_case_analysis
    proc set_case_analysis {args} {}
    rename get_pins model_get_pins
    proc get_pins {args} {
        if {"-hierarchical" in $args || "-of_objects" in $args} { return {} }
        model_get_pins {*}$args
    }
    rename get_cells model_get_cells
    proc get_cells {args} {
        if {"-hierarchical" in $args} { return {} }
        model_get_cells {*}$args
    }
}

# Same mode file as the view
set wrc_mode $::env(FLOW_MODE)
rename set_driving_cell base_set_driving_cell
proc set_driving_cell {args} {}
source $::env(FLOW_BASE_SDC)

# Path groups
# Only the clocks' own groups are compared. The exceptions that bound a path
# across the block with the capture clock's latency left out (group "path
# delay": the bound on the resets, and the crossing bound between fclk and tck,
# which scan_en meets at the test-clock chain in mode bist) have no form in a
# Liberty model, whose checks count from the clock pin at the block's edge.
set clock_groups {}
foreach clock [all_clocks] {
    lappend clock_groups [get_name $clock]
}

# Slacks
set out [open $::env(FLOW_OUTPUT) w]
puts $out "# port direction setup_ps hold_ps ($side, mode $wrc_mode, corner $corner, groups $clock_groups)"
foreach object [get_ports *] {
    set port [get_full_name $object]
    if {$port in {fclk tck}} continue
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    set figures {}
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $object -path_delay $delay -group_path_count 1 -path_group $clock_groups]
        } else {
            set paths [find_timing_paths -to $object -path_delay $delay -group_path_count 1 -path_group $clock_groups]
        }
        # One path comes back for each path group, so the worst is taken.
        set worst none
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend figures [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
    }
    puts $out "$port $direction [join $figures { }]"
}
close $out
