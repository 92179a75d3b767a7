# Standard-cell power of the idle window against the workload's busy window at one corner
set corner $::env(POWER_CORNER)
set corners [list $corner]
if {$::env(POWER_STAGE) eq "final"} {
    set clock_tree_built 1
}
source [file join [file dirname [info script]] .. flow setup.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
set database $::env(FLOW_INPUT)
set power_dir [file dirname $::env(FLOW_OUTPUT)]

# Parasitics
# On the final layout the sign-off SPEF of this corner is taken when it is
# newer than the database, and our own extraction otherwise. The extraction
# needs -for_timing, or timing and power see no wires.
if {$::env(POWER_STAGE) eq "final"} {
    read_db $database
    source $platform/setRC.tcl
    set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
    if {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
        read_spef $spef
        set parasitics "sign-off SPEF $spef"
    } else {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        set parasitics "own extraction with rcx_patterns.rules"
    }
    read_sdc $::env(FLOW_SDC)
} else {
    load_stage $database
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Operating point, from the kit's Liberty header
set liberty [open $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
set liberty_head [read $liberty 4000]
close $liberty
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty_head -> voltage]
    || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $liberty_head -> temperature]} {
    error "power: no nominal voltage or temperature in the $corner Liberty"
}

# Windows in ns, from the simulation logs
set windows [dict create]
set file [open $power_dir/windows.txt]
foreach {name value} [read $file] {
    dict set windows $name $value
}
close $file

# Dump time steps per ns, from the dump's own header
proc steps_per_ns {dump} {
    set file [open $dump]
    set header ""
    while {[gets $file line] >= 0} {
        append header $line " "
        if {[string match {*$enddefinitions*} $line]} {
            break
        }
    }
    close $file
    if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end} $header -> count unit]} {
        error "power: no timescale in $dump"
    }
    set unit_ps [dict get {fs 0.001 ps 1.0 ns 1000.0} $unit]
    return [expr {1000.0 / ($count * $unit_ps)}]
}

# Power groups of report_power, in watts
proc window_power {name dump start_ns end_ns} {
    set scale [steps_per_ns $dump]
    read_vcd -scope $::env(POWER_SCOPE) -begin_time [expr {round($start_ns * $scale)}] \
        -end_time [expr {round($end_ns * $scale)}] $dump
    set report [file join $::power_dir power_${::corner}_$name.rpt]

    # Every pin must take its activity from the dump.
    with_output_to_variable annotation {report_activity_annotation}
    set total 0
    set unannotated -1
    foreach {line source count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
        set total [expr {$total + $count}]
        if {$source eq "unannotated"} {
            set unannotated $count
        }
    }
    if {$unannotated < 0 || $total == 0} {
        error "power: report_activity_annotation gave no counts for the $name window"
    }
    set share [expr {100.0 * $unannotated / $total}]
    if {$share > 5.0} {
        error [format "power: %d of %d pins (%.1f%%) have no activity from %s" $unannotated $total $share $dump]
    }

    report_power -digits 4 > $report
    set file [open $report]
    set text [read $file]
    close $file
    report_power -highest_power_instances 30 -digits 4 >> $report
    set groups [dict create unannotated $unannotated pins $total]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            error "power: no $group line in $report"
        }
        dict set groups $group [expr {double($total)}]
        dict set groups ${group}_leakage [expr {double($leakage)}]
    }
    return $groups
}

set idle [window_power idle $power_dir/idle.vcd [dict get $windows idle_start_ns] [dict get $windows idle_end_ns]]
set busy [window_power busy $power_dir/workload.vcd [dict get $windows busy_start_ns] [dict get $windows busy_end_ns]]

set macros 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_memory]} {
        incr macros
    }
}

# Standard cells only: the macros' own power and the pads are left out.
set out [open $::env(FLOW_OUTPUT) w]
puts $out "corner $corner"
puts $out "conditions voltage_v $voltage temperature_c $temperature macros $macros"
puts $out "parasitics $parasitics"
puts $out "database $database"
puts $out "constraints $::env(FLOW_SDC)"
foreach {name groups} [list idle $idle busy $busy] {
    set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    set leakage [expr {[dict get $groups Total_leakage] - [dict get $groups Macro_leakage] - [dict get $groups Pad_leakage]}]
    puts $out [format "%s cells_mw %.4f sequential_mw %.4f combinational_mw %.4f clock_mw %.4f leakage_mw %.4f macro_mw %.4f unannotated %d pins %d" \
        $name [expr {$cells * 1e3}] [expr {[dict get $groups Sequential] * 1e3}] \
        [expr {[dict get $groups Combinational] * 1e3}] [expr {[dict get $groups Clock] * 1e3}] \
        [expr {$leakage * 1e3}] [expr {[dict get $groups Macro] * 1e3}] \
        [dict get $groups unannotated] [dict get $groups pins]]
}
close $out
