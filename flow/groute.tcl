# =============================================================================
# groute.tcl : global route, antenna repair and the route judgement
# =============================================================================

source flow/common.tcl

open_stage 8_timing {slow fast}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set reports $flow_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5; the supply grid holds Metal5 and TopMetal1
route_globally $reports/9_groute_first.rpt

# -----------------------------------------------------------------------------
# Hold on routed estimates
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_hold

# The same-edge margin between the domains is set on these estimates, and
# again on the extracted wires of the routed repair
repair_capture_hold $domain_hold_margin
detailed_placement
global_connect

# The judged route is made afresh around the hold buffers
set overflow [route_globally $reports/9_groute_congestion.rpt]

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $flow_dir/9_groute_placement.rpt
global_connect
check_antennas -report_file $reports/9_groute_antenna.rpt

# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_summary $reports/9_groute_summary.txt
report_design_area

# The guides are kept for the demand map even when the route is refused
write_guides $flow_dir/9_groute.guide
write_def $flow_dir/9_groute_judged.def

# Detailed routing starts only from a route with no overflow and setup nearly met
set setup [worst_slack -max -corner slow]
puts [format "groute: overflow %d, setup wns %.3f ns" $overflow $setup]
if {$overflow > 0} {
    error "groute: $overflow tracks of overflow; see $reports/9_groute_congestion.rpt"
}
if {$setup < $groute_setup_floor} {
    error [format "groute: setup wns %.3f ns is below %.3f ns" $setup $groute_setup_floor]
}

save_stage 9_groute
