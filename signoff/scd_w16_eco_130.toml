# =============================================================================
# scd_w16_eco_130.toml : sign-off of a change on scd-w16 at 130 MHz
# =============================================================================

# scd_w16_eco.toml with the limits and modes of the 130 MHz grade, for a base
# of the derivative whose wafers are sold at 130 MHz as well (eco/bases.tcl)
include = ["signoff/scd_w16_130.limits.toml", "signoff/scd.common.toml", "signoff/scd_130.modes.toml", "signoff/scd_w16.feed.toml",
           "signoff/scd_eco.common.toml", "signoff/scd_w16_eco.base.toml"]
name    = "scd-w16-eco-130"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The workload is cycle-identical at both grades, so the 115 MHz goal of
# 53.50 mW scales by 130/115
[[goal]]
figure = "power_mw"
max = 60.48

# The bench's sustained run takes clk's period as a plusarg, so the workload
# runs at the grade's period
[power]
workload = "test=workload +period_ns=7.692"
