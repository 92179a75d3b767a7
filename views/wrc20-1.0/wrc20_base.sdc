# wrc20 constraints, copied from constraints/wrc20_base.sdc by scripts/view_header.py
# wrc20 constraints shared by every mode, in ps and fF. The mode file sets wrc_mode first.
# These are the constraints of wrc for the 20-CU block's cell names, which lie
# under u_core, and its own number of scan chains.
source /opt/signoff/sdc.tcl

set fclk_period 1000.0
set tck_period 20000.0
if {$wrc_mode eq "shift"} {
    set fclk_period 10000.0
    set tck_period 10000.0
}

# Clocks
create_clock -name fclk -period $fclk_period [get_ports fclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they carry 10% instead of 5%.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Mode
switch $wrc_mode {
    func {
        # Functional mode: no scan shift. The BIST select flops stay free, because
        # they switch the macro muxes at fabric speed in functional operation, at
        # the start and end of the bank clear after each reset and of each BIST run.
        set_case_analysis 0 [get_ports scan_en]
    }
    bist {
        # Memory BIST: nothing is held. The selects switch as in func, and scan_en
        # stays free, so this mode times the scan paths at the fabric clock as well.
    }
    shift {
        # Scan shift: the scan flops' own scan-enable pins are held, not scan_en at
        # the port, so every root gate still passes the clock to the flops behind it.
        set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    }
    flow {
        # Repair: scan_en stays free as in bist, so shift hold is repaired as well.
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fclk tck}]
set_load 10 [all_outputs]

# North edge
set fabric [at_mean_arrival fclk]
set north_inputs [get_ports {ld_valid ld_desc[*] pq_valid pq_req[*]}]
set north_outputs [get_ports {ld_ready pq_ready}]
set north_delay 580
set south_inputs [get_ports {sv_ready rt_valid[*] rt_event[*]}]
set south_outputs [get_ports {lc_valid lc_cu[*] lc_record[*] lc_desc[*] sv_valid sv_cmd[*] rt_credit[*]}]
set south_delay 430
if {$wrc_mode eq "shift"} {
    set north_delay [expr {0.4 * $fclk_period}]
    set south_delay [expr {0.4 * $fclk_period}]
}
set_input_delay {*}$fabric -max $north_delay $north_inputs
set_input_delay {*}$fabric -min 0 $north_inputs
set_output_delay {*}$fabric -max $north_delay $north_outputs
set_output_delay {*}$fabric -min 0 $north_outputs

# South edge
set_input_delay {*}$fabric -max $south_delay $south_inputs
set_input_delay {*}$fabric -min 0 $south_inputs
set_output_delay {*}$fabric -max $south_delay $south_outputs
set_output_delay {*}$fabric -min 0 $south_outputs

# West edge: AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set ahb_delay 530
if {$wrc_mode eq "shift"} {
    set ahb_delay [expr {0.4 * $fclk_period}]
}
set_input_delay {*}$fabric -max $ahb_delay $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# West edge: scan
# The last chain holds the tck flops, so its ports are timed on tck.
set test_chain [expr {[llength [get_ports scan_in*]] - 1}]
set fabric_scan_inputs scan_en
set fabric_scan_outputs {}
for {set chain 0} {$chain < $test_chain} {incr chain} {
    lappend fabric_scan_inputs "scan_in\[$chain\]"
    lappend fabric_scan_outputs "scan_out\[$chain\]"
}
set scan_inputs [get_ports $fabric_scan_inputs]
set scan_outputs [get_ports $fabric_scan_outputs]
set test_scan_inputs [get_ports "scan_in\[$test_chain\]"]
set test_scan_outputs [get_ports "scan_out\[$test_chain\]"]
set_input_delay {*}$fabric -max [expr {0.4 * $fclk_period}] $scan_inputs
set_input_delay {*}$fabric -min 0 $scan_inputs
set_output_delay {*}$fabric -max [expr {0.4 * $fclk_period}] $scan_outputs
set_output_delay {*}$fabric -min 0 $scan_outputs

# West edge: test access port
set test_clock [at_mean_arrival tck]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo}]
set_input_delay {*}$test_clock -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay {*}$test_clock -min 0 $tap_inputs
set_output_delay {*}$test_clock -max [expr {0.4 * $tck_period}] $tap_outputs
set_output_delay {*}$test_clock -min 0 $tap_outputs
set_input_delay {*}$test_clock -max [expr {0.4 * $tck_period}] $test_scan_inputs
set_input_delay {*}$test_clock -min 0 $test_scan_inputs
set_output_delay {*}$test_clock -max [expr {0.4 * $tck_period}] $test_scan_outputs
set_output_delay {*}$test_clock -min 0 $test_scan_outputs

# Asynchronous resets
# rst_n and tap_trst_n only assert the reset synchronizers and are released
# through two flops. They arrive at the clock edge, and the path inside is
# bounded across the block instead of being held to a port budget.
set_input_delay {*}$fabric 0 [get_ports rst_n]
set_input_delay {*}$test_clock 0 [get_ports tap_trst_n]
set reset_bound 1000
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n tap_trst_n}]
set_false_path -hold -from [get_ports {rst_n tap_trst_n}]

# Crossings between fclk and tck
# Every crossing ends in a two-flop synchronizer or a word held stable behind one,
# so the data path is bounded to one fabric period and hold is not checked.
set crossing_bound 1000
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks tck]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks fclk]
