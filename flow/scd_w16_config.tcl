# =============================================================================
# scd_w16_config.tcl : layout settings of scd-w16 over scd's
# =============================================================================

source flow/config.tcl

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

set top               scd_w16_top
# The derivative is offered at 115 MHz only; GRADE=130 times it once at the
# 130 MHz grade as an analysis
set grade             [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 115}]
set grade_sdc         constraints/scd_grade_$grade.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core comes from the first netlist at 53% utilization
unset core_size
set floorplan_plan    flow/floorplan_rows.tcl

# Macro rows, in um
set macro_cell        RM_IHPSG13_2P_1024x16_c2_bm_bist
set south_band        30.24
set pair_channel      180.0
set end_gap           10.0
set gap_min           50.0
set north_band_min    400.0
set gap_density       30
# One channel, open at the core's edges, with no blockage at its ends; the
# one soft blockage keeps the band of rows under the south row
set channel_mouths    1
# The clk pin and the APB cross the rows in the gap west of column c2
set entry_gap         2

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The reads keep about 0.7 ns at 115 MHz with the macro clock lead, so the
# routed repair works to the same 0.3 ns as scd at 130 MHz, and no cell
# change moves the reads further
set routed_setup_margin 0.30

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The address nets run up to 2 mm into the macros, whose input pins carry
# metal of their own that only the sign-off antenna check counts: the first
# routed layout had one such net at a ratio of 201.2 against 200 there and
# 197.0 in the router's check. One repair round with the margin always runs.
set antenna_rounds_min 1
