# Picture of the placed design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and pins; the supply mesh would hide them.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# A routed design shows its lower layers only, so that the macros stay visible.
if {[info exists ::env(FLOW_HIDDEN_LAYERS)]} {
    foreach layer $::env(FLOW_HIDDEN_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible false
    }
}
gui::fit

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 1000 $::env(FLOW_PICTURE)
