# =============================================================================
# scd_eco_130.toml : sign-off of a metal-only change on scd at 130 MHz
# =============================================================================

# scd_eco.toml with the limits and modes of the 130 MHz grade, as
# scd_130.toml differs from scd.toml, for a base whose wafers are sold at
# 130 MHz as well (eco/bases.tcl)
include = ["signoff/scd_130.limits.toml", "signoff/scd.common.toml", "signoff/scd_130.modes.toml", "signoff/scd.feed.toml",
           "signoff/scd_eco.common.toml", "signoff/scd_eco.base.toml"]
name    = "scd-eco-130"

# -----------------------------------------------------------------------------
# Power (specification, section 8.3)
# -----------------------------------------------------------------------------

# scd_130.toml's goal
[[goal]]
figure = "power_mw"
max = 54.9

# The bench's sustained run takes clk's period as a plusarg, so the workload
# runs at the grade's period
[power]
workload = "test=workload +period_ns=7.692"
