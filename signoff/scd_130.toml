# =============================================================================
# scd_130.toml : sign-off of level scd at the 130 MHz grade
# =============================================================================

include = ["signoff/scd_130.limits.toml", "signoff/scd.common.toml", "signoff/scd_130.modes.toml", "signoff/scd.base.toml", "signoff/scd.feed.toml"]
name    = "scd-130"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The layout is the one that scd.toml judges, whose decks run there
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Area and power (specification, section 8.3)
# -----------------------------------------------------------------------------

# Release 1.4's cell area and 3%
[[goal]]
figure = "cell_area_um2"
max = 621340

# Release 1.4's workload power scaled by 130/115, and 3%
[[goal]]
figure = "power_mw"
max = 54.9

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The bench's sustained run takes clk's period as a plusarg, so the workload
# runs at the grade's period
[power]
workload = "test=workload +period_ns=7.692"
