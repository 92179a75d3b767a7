# Libraries and wire values, read by every stage
set top $::env(FLOW_TOP)
source $::env(FLOW_SETTINGS)
set platform $::env(PLATFORM_DIR)
set_thread_count $thread_count

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Timing views
# Placement times the slow corner alone. From the clock tree on, a stage sets
# corners to add the fast corner for hold and the typical one for clock slew.
# The register files have a typical view only, which every corner reads.
if {![info exists corners]} {
    set corners SS
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

proc load_stage {odb} {
    read_db $odb
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::clock_min_routing_layer-$::clock_max_routing_layer
}

# Cells kept out of repair
# DFFHQx4 has no scan twin. The platform's narrowest cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFF*_R DFF*_SL}

# Timer settings of the layout tool, so that the stages time every gate as
# sign-off does
source $::env(FLOW_TIMER_SETTINGS)
