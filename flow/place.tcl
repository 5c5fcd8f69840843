# =============================================================================
# place.tcl : global placement and scan chain stitching
# =============================================================================

source flow/common.tcl

open_stage 3_pdn slow
read_constraints $flow_sdc

# -----------------------------------------------------------------------------
# Unit regions
# -----------------------------------------------------------------------------

# Left alone, the placer draws the integrator and the APB registers into the
# corridors beside the combiner pair, which every route between the south
# spine and the north band must cross. The intake and the integrator are held
# to the north band, and the APB slave and the shared map pipeline to the
# south spine; the channels and the combiner take what is left.
source flow/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macro_box {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
            set bbox [$inst getBBox]
            set edges [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] \
                { expr {double($value) / $dbu} }]
            if {$box eq {}} {
                set box $edges
            }
            lassign $box x0 y0 x1 y1
            lassign $edges ex0 ey0 ex1 ey1
            set box [list [expr {min($x0, $ex0)}] [expr {min($y0, $ey0)}] [expr {max($x1, $ex1)}] [expr {max($y1, $ey1)}]]
        }
    }
    return $box
}

set band_y0 [expr {[lindex [macro_box u_map_c1_*] 3] + $macro_halo}]
set spine_x0 [expr {[lindex [macro_box u_map_c0_*] 2] + $macro_halo}]
set spine_x1 [expr {[lindex [macro_box u_map_c2_*] 0] - $macro_halo}]
set spine_y1 [expr {[lindex [macro_box u_comb_*] 1] - $macro_halo}]

set members [cells_by_unit {u_intake u_integ u_apb u_map}]
create_unit_region north_band [list $core_x0 $band_y0 $core_x1 $core_y1] \
    [concat [dict get $members u_intake] [dict get $members u_integ]]
create_unit_region south_spine [list $spine_x0 $core_y0 $spine_x1 $spine_y1] \
    [concat [dict get $members u_apb] [dict get $members u_map]]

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
remove_unit_regions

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
