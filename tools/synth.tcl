# gatesyn script for wrc and wrc20: gatesyn tools/synth.tcl, with its inputs from make's environment
set lib_dir $::env(WRC_LIB_DIR)
set out_dir $::env(WRC_SYNTH_DIR)
set_thread_count $::env(WRC_THREADS)

# Libraries, slow corner
# LVT comes first, so flops take LVT; RVT and SLVT add logic only. The RVT
# sequential file is read for the instantiated ICGx2_ASAP7_75t_R alone.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Cells kept out
# DFFHQx4 has no scan twin, and the scan and gate cells are placed by the flow only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFF*_R DHL*_R DLL*_R}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Design
set top $::env(WRC_TOP)
set parameters {}
foreach parameter $::env(WRC_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(WRC_RTL)

# Registers
# Registers keep their names and polarity so that sign-off's register
# pairing and the scan swap find every source flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units kept apart, for the count per unit only
if {$::env(WRC_KEEP_UNITS)} {
    set_keep_hierarchy wrc_intake wrc_tracker wrc_lane wrc_wave_table wrc_victim wrc_preempt \
        wrc_launch wrc_regs wrc_mbist wrc_tap
}

read_sdc -read_dir /opt/signoff $::env(WRC_SDC)

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
write_register_record $out_dir/registers.txt
if {$::env(WRC_KEEP_UNITS)} {
    stat > $out_dir/units.rpt
}
write_netlist $out_dir/$top.v
