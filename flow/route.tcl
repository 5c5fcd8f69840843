# =============================================================================
# route.tcl : detailed route, antennas, fill and the final database
# =============================================================================

source flow/common.tcl

open_stage 9_groute {slow fast}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set reports $flow_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Guides of the judged global route
# -----------------------------------------------------------------------------

set_routing_layers -signal $route_layers -clock $route_layers
read_guides $flow_dir/9_groute.guide

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $reports/10_route_drc.rpt -verbose 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The router's check reads the wires alone, and the sign-off check adds a
# macro input's own metal from its LEF, so a level whose nets into the
# macros run long repairs at least once with the margin
set rounds 0
while {([check_antennas -report_file $reports/10_route_antenna.rpt] > 0 || $rounds < $antenna_rounds_min)
       && $rounds < $antenna_rounds} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    check_placement
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $reports/10_route_drc.rpt -verbose 1
    incr rounds
}
set antenna_nets [check_antennas -report_file $reports/10_route_antenna.rpt]
puts "route: $antenna_nets antenna violations after $rounds repair rounds"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b
filler_placement $fill_cells
check_placement -verbose -report_file_name $flow_dir/10_route_placement.rpt
global_connect

# -----------------------------------------------------------------------------
# Checks, saved before any extraction
# -----------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports/10_route_drc_final.rpt
set channel [open $reports/10_route_drc_final.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $markers router violations after fill"

save_stage 10_route

extract_wires
write_summary $reports/10_route_summary.txt
