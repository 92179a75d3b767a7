# Final timing at each corner on extracted parasitics, and the hand-off DEF and netlist
set clock_tree_built 1
set corners {SS FF TT}
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)
set reports $::env(FLOW_REPORTS)
set out_dir [file dirname $::env(FLOW_OUTPUT)]

# Hand-off files
# They are written ahead of extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)
write_def $out_dir/${top}_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL} $out_dir/${top}_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Timing, worst of the corners and by corner
set summary [open $reports/final_summary.rpt w]
report_worst_slack -max -digits 1 > $reports/final_timing.rpt
report_tns -digits 1 >> $reports/final_timing.rpt
report_worst_slack -min -digits 1 >> $reports/final_timing.rpt
foreach corner $corners {
    report_checks -path_delay max -scene $corner -group_path_count 10 -format end > $reports/final_timing_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 10 -format end >> $reports/final_timing_$corner.rpt
    report_checks -path_delay max -scene $corner -fields {slew cap fanout} -digits 1 > $reports/final_paths_$corner.rpt
    report_checks -path_delay min -scene $corner -fields {slew cap fanout} -digits 1 >> $reports/final_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

# Clock tree
report_clock_skew -digits 1 > $reports/final_clock.rpt
report_clock_latency -digits 1 >> $reports/final_clock.rpt

proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(fclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Clock pin slew, worst of each corner
set clock_pins [all_registers -clock_pins -edge_triggered]
foreach corner $corners {
    set worst 0
    foreach pin $clock_pins {
        with_output_to_variable text {report_slews -scenes $corner -digits 1 $pin}
        foreach value [regexp -all -inline {[0-9]+\.[0-9]} $text] {
            set worst [expr {max($worst, $value)}]
        }
    }
    puts $summary [format "%s: clock pin slew at most %.1f ps" $corner $worst]
}

# Port registers against the mean arrival of fclk
set port_registers {}
foreach port [all_inputs] {
    if {[get_full_name $port] in {fclk tck rst_n tap_trst_n}} {
        continue
    }
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1] {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_register_clock"]
        lappend port_registers {*}$clock_pin
    }
}
foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 64 -endpoint_path_count 64] {
        set start [get_property $path startpoint]
        if {[get_property $start is_register_clock]} {
            lappend port_registers $start
        }
    }
}
set port_registers [lsort -unique [lmap pin $port_registers {get_full_name $pin}]]
foreach corner $corners {
    set mean [mean_clock_arrival fclk $corner]
    set worst 0
    set worst_pin ""
    foreach name $port_registers {
        set time [arrival [get_pins $name] $corner]
        if {$time ne "" && abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin $name
        }
    }
    puts $summary [format "%s: %d port registers within %.1f ps of the mean fclk arrival %.1f ps (worst %s)" \
        $corner [llength $port_registers] $worst $mean $worst_pin]
}
close $summary

# Size
report_design_area > $reports/final_area.rpt
report_cell_usage >> $reports/final_area.rpt
