# =============================================================================
# repair.tcl : slew, load and fanout repair and setup buffering
# =============================================================================

source flow/common.tcl

open_stage 4_place slow
read_constraints $flow_sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Electrical limits
# -----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

repair_timing -setup

# New buffers take their supplies here
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 5_repair
