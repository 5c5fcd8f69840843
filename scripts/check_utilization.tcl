# =============================================================================
# check_utilization.tcl : starting utilization and outline of the floorplan
# =============================================================================
#
# Usage: DESIGN=floorplan .odb or .def [UTILIZATION=0.53], run by the layout tool

source flow/common.tcl

# UTILIZATION judges the floorplan against another level's target, which must
# fail
if {[info exists ::env(UTILIZATION)]} {
    set utilization $::env(UTILIZATION)
}

read_libraries slow
if {[file extension $::env(DESIGN)] eq ".def"} {
    read_def $::env(DESIGN)
} else {
    read_db $::env(DESIGN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set measured [expr {$used / ($core_width * $core_height)}]

set failures 0
if {abs($measured - $utilization) > 0.005} {
    puts [format "FAIL utilization %.2f%% at the floorplan, target %.0f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
    incr failures
} else {
    puts [format "ok   utilization %.2f%% at the floorplan" [expr {100 * $measured}]]
}
if {abs($core_width / $core_height - $aspect) > 0.01} {
    puts [format "FAIL core %.2f x %.2f um is not %.1f:1 with the long edges north and south" \
        $core_width $core_height $aspect]
    incr failures
} else {
    puts [format "ok   core %.2f x %.2f um, %.3f:1" $core_width $core_height [expr {$core_width / $core_height}]]
}
# The die is held to the ratio within one site across and one row up
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
if {abs($die_width - $aspect * $die_height) > $site_width || abs($die_height - $die_width / $aspect) > $row_height} {
    puts [format "FAIL die %.2f x %.2f um is not %.1f:1 within one site and one row" \
        $die_width $die_height $aspect]
    incr failures
} else {
    puts [format "ok   die %.2f x %.2f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]
}
if {$failures} {
    error "check_utilization: $failures failure(s) in $::env(DESIGN)"
}
puts "check_utilization: $::env(DESIGN) passed"
