# =============================================================================
# scd_grade_130.sdc : clk's functional period at the 130 MHz grade
# =============================================================================

# Read ahead of a mode's constraints, which take clk's functional period, the
# crossing bounds and the reset bound from it
set clk_func_period 7.692
