# Picture of a metal-only change: the spare cells that it uses and its new
# nets highlighted on the placed cells
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)
source $::env(ECO_PATCH)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
}

set block [ord::get_db_block]
set cells 0
set nets {}
foreach {name pins} $eco_cells {
    if {[$block findInst $name] eq "NULL"} {
        puts "picture: no instance $name"
        exit 1
    }
    gui::highlight_inst $name 0
    incr cells
    foreach {pin net} $pins {
        if {[string match eco_* $net] && $net ni $nets} {
            lappend nets $net
        }
    }
}
foreach net $nets {
    if {[$block findNet $net] eq "NULL"} {
        puts "picture: no net $net"
        exit 1
    }
    gui::highlight_net $net 1
}
puts "picture: $cells spare cells and [llength $nets] new nets highlighted"
gui::fit

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 1000 $::env(FLOW_PICTURE)
