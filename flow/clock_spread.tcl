# Spread of the fclk arrival over the register clock pins, func mode at one
# corner, without derates; register files left out. It stands in for
# sign-off's clock skew between layout runs.
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(FLOW_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock fclk] {
    if {[get_property [$pin instance] is_memory]} {
        continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend arrivals [list [expr {[$path arrival] * 1e12}] [get_full_name $pin]]
}
if {![llength $arrivals]} {
    error "clock spread: no register clock pin on fclk"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest early_pin
lassign [lindex $arrivals end] latest late_pin
set file [open $::env(FLOW_OUTPUT) w]
puts $file [format "fclk at %s: %d register clock pins, arrival %.1f to %.1f ps, spread %.1f ps" \
    $corner [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
puts $file "earliest $early_pin"
puts $file "latest $late_pin"
close $file
