# =============================================================================
# scd_compact_eco_130.toml : sign-off of a change on scd-compact at 130 MHz
# =============================================================================

# scd_compact_eco.toml with the limits and modes of the 130 MHz grade, as
# scd_compact_130.toml differs from scd_compact.toml
include = ["signoff/scd_compact_130.limits.toml", "signoff/scd.common.toml", "signoff/scd_130.modes.toml", "signoff/scd_compact.feed.toml",
           "signoff/scd_eco.common.toml", "signoff/scd_compact_eco.base.toml"]
name    = "scd-compact-eco-130"

# -----------------------------------------------------------------------------
# Power (specification, sections 8.3 and 13.5)
# -----------------------------------------------------------------------------

# scd_compact_130.toml's goal
[[goal]]
figure = "power_mw"
max = 54.9

# The bench's sustained run takes clk's period as a plusarg, so the workload
# runs at the grade's period
[power]
workload = "test=workload +period_ns=7.692"
