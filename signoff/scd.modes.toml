# =============================================================================
# scd.modes.toml : modes of the 115 MHz grade
# =============================================================================

# Each mode reads the grade file first, for clk's functional period and the
# crossing and reset bounds of one such period
[[mode]]
name = "func"
sdc  = ["constraints/scd_grade_115.sdc", "constraints/scd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scd_grade_115.sdc", "constraints/scd_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/scd_grade_115.sdc", "constraints/scd_capture.sdc"]
