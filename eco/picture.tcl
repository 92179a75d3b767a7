# Picture of the ECO layout with the cells that the ECO added highlighted
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
}

# One name a line, from eco/added_cells.py
set added [open $::env(FLOW_HIGHLIGHT)]
set count 0
while {[gets $added name] >= 0} {
    if {[catch {gui::highlight_inst $name 0} message]} {
        puts "picture: $message"
        exit 1
    }
    incr count
}
close $added
puts "picture: $count cells highlighted"
gui::fit

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 1000 $::env(FLOW_PICTURE)
