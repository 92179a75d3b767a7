# Length and setup slack at SS of each net that the metal-only change adds or
# reconnects, on extracted wires
set clock_tree_built 1
set corners {SS}
source flow/setup.tcl
load_stage $::env(FLOW_INPUT)
source $::env(ECO_PATCH)
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set names {}
foreach {inst pins} $eco_cells {
    foreach {pin net} $pins {
        if {$net ni $names} {
            lappend names $net
        }
    }
}
foreach {inst pin net} $eco_reconnects {
    if {$net ni $names} {
        lappend names $net
    }
}
set out [open $::env(FLOW_OUTPUT) w]
puts $out "net\tlength_um\tpins\tslack_ps\tworst_endpoint"
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
    set drivers [get_pins -of_objects [get_nets $name] -filter "direction==output"]
    set slack ""
    set endpoint ""
    if {[llength $drivers] > 0} {
        set paths [find_timing_paths -through [lindex $drivers 0] -path_delay max]
        if {[llength $paths] > 0} {
            set path [lindex $paths 0]
            set slack [format %.1f [get_property $path slack]]
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    puts $out [format "%s\t%.1f\t%d\t%s\t%s" $name $length [llength [$net getITerms]] $slack $endpoint]
}
close $out
