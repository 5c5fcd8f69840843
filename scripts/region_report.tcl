# =============================================================================
# region_report.tcl : cell area by unit and floorplan region of a stage
# =============================================================================

# Usage, in the layout tool: STAGE=9_groute [REGIONS=table] region_report.tcl
# Stops when a region is over its density limit. REGIONS takes another
# table in place of the floorplan's.

source flow/common.tcl
source flow/regions.tcl

read_libraries slow
read_db $flow_dir/$::env(STAGE).odb
set block [ord::get_db_block]

puts "regions of $flow_dir/$::env(STAGE).odb"
set table [expr {[info exists ::env(REGIONS)] ? $::env(REGIONS) : "$flow_dir/regions.txt"}]
set over [report_regions $block [read_regions $table] [label_units $block]]
if {[llength $over]} {
    error "region_report: $over over the density limit"
}
