# The block's abstract as a chip's layout reads it
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_ABSTRACT)

set master [[ord::get_db] findMaster $::env(FLOW_TOP)]
if {$master eq "NULL"} {
    error "no block $::env(FLOW_TOP) in $::env(FLOW_ABSTRACT)"
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "abstract: %s %.2f x %.2f um, %d pins" [$master getName] \
    [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] [llength [$master getMTerms]]]
