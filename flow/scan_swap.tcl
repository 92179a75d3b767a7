# Scan flops: every plain flop becomes its SDFH or SDFL twin, with SE on scan_en
# and SI tied low until the chains are stitched after global placement.
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en has no net"
}

# One tie cell for now; repair gives every SI pin its own after placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_data_low]
[$tie findITerm L] connect $tie_net

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt]} {
        if {[string match DFF* $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set old_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $old_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    incr swapped
}
global_connect

puts "scan: $swapped flops swapped, [llength $kept] kept"
foreach entry $kept {
    puts "scan: kept $entry"
}
if {$swapped == 0} {
    error "scan: no flop was swapped"
}

write_db $::env(FLOW_OUTPUT)
