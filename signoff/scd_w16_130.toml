# =============================================================================
# scd_w16_130.toml : sign-off of the derivative scd-w16 at the 130 MHz grade
# =============================================================================

include = ["signoff/scd_w16_130.limits.toml", "signoff/scd.common.toml", "signoff/scd_130.modes.toml", "signoff/scd_w16.base.toml", "signoff/scd_w16.feed.toml"]
name    = "scd-w16-130"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The layout is the one that scd_w16.toml judges, whose decks run there
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Area and power (specification, section 12.6)
# -----------------------------------------------------------------------------

# scd-w16's goals for the same layout. The workload is cycle-identical at
# both grades, so power at 130 MHz is at most the 115 MHz figure times
# 130/115: 53.50 mW times 130/115 is 60.48 mW, and the 115 MHz goal binds.
[[goal]]
figure = "cell_area_um2"
max = 621340

[[goal]]
figure = "power_mw"
max = 60.48

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The bench's sustained run takes clk's period as a plusarg, so the workload
# runs at the grade's period
[power]
workload = "test=workload +period_ns=7.692"
