# =============================================================================
# scd_compact_130.toml : sign-off of scd-compact at the 130 MHz grade
# =============================================================================

include = ["signoff/scd_compact_130.limits.toml", "signoff/scd.common.toml", "signoff/scd_130.modes.toml", "signoff/scd_compact.base.toml", "signoff/scd_compact.feed.toml"]
name    = "scd-compact-130"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The layout is the one that scd_compact.toml judges, whose decks run there
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Area and power (specification, sections 8.3 and 13.5)
# -----------------------------------------------------------------------------

# scd-130's goals for the same netlist. The workload is cycle-identical at
# both grades, so power at 130 MHz is at most the 115 MHz figure times
# 130/115, and the 115 MHz goal of 48.00 mW is the one that binds.
[[goal]]
figure = "cell_area_um2"
max = 621340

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
