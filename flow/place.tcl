# =============================================================================
# place.tcl : global placement and scan chain stitching
# =============================================================================

source flow/common.tcl

open_stage 3_pdn slow
read_constraints $flow_sdc

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

set options [list -density $place_density -random_seed $place_seed -skip_io]
if {$timing_driven} {
    set options [list -density $place_density -random_seed $place_seed -timing_driven]
    if {$routability_driven} {
        lappend options -routability_driven -routability_target_rc_metric $routability_target
    }
}
global_placement {*}$options

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/stitch.tcl

# New buffers take their supplies here
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 4_place
