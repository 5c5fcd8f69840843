# =============================================================================
# timing.tcl : setup and hold repair on the built clock trees
# =============================================================================

source flow/common.tcl

open_stage 7_cts {slow fast}

# Port budgets now count from the registers' mean arrival on the tree
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Electrical limits and setup
# -----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup

# Setup slack beyond the margin goes back to area and power
repair_timing -recover_power 100 -setup_margin $recover_setup_margin

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

repair_hold
repair_capture_hold $hold_margin

# -----------------------------------------------------------------------------
# Legalize
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $flow_dir/8_timing_placement.rpt
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set reports $flow_dir/reports
file mkdir $reports

write_summary $reports/8_timing_summary.txt

# Hold at every SRAM data, address and control input, both corners
report_macro_hold $reports/8_timing_macro_hold.txt

report_design_area
save_stage 8_timing
