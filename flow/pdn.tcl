# =============================================================================
# pdn.tcl : power grid on Metal1, Metal5 and TopMetal1
# =============================================================================

source flow/common.tcl

open_stage 2_scan slow

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The array supply of the SRAM joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. Metal5 runs parallel to
# the rails, so the rails join TopMetal1 directly.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_m5_width -pitch $core_m5_pitch -offset $core_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The stock grid does not reach the SRAM pins, which run upright on Metal4.
# Horizontal Metal5 straps cross them all and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells $macro_cell -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Checks and save
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $flow_dir/3_pdn_$net.rpt
}

save_stage 3_pdn
