# =============================================================================
# region_report.tcl : cell area by unit and floorplan region of a stage
# =============================================================================

# Usage, in the layout tool: STAGE=9_groute region_report.tcl
# Stops when a region is over its density limit.

source flow/common.tcl
source flow/regions.tcl

read_libraries slow
read_db $flow_dir/$::env(STAGE).odb
set block [ord::get_db_block]

puts "regions of $flow_dir/$::env(STAGE).odb"
set over [report_regions $block [read_regions $flow_dir/regions.txt] [label_units $block]]
if {[llength $over]} {
    error "region_report: $over over the density limit"
}
