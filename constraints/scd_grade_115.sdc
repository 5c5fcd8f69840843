# =============================================================================
# scd_grade_115.sdc : clk's functional period at the 115 MHz grade
# =============================================================================

# Read ahead of a mode's constraints, which take clk's functional period, the
# crossing bounds and the reset bound from it
set clk_func_period 8.695
