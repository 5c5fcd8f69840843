# =============================================================================
# scd.toml : sign-off configuration of level scd
# =============================================================================

include = ["signoff/scd.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd.base.toml", "signoff/scd.feed.toml"]

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# Over 21,000 cells the extra rules run on one core for longer than the rest
# of the sign-off together, so they are left out as at a release; the full
# deck runs from scd_fulldeck.toml
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Area and power (specification, section 8.3)
# -----------------------------------------------------------------------------

# The one layout's cell area, release 1.4's and 3%, as at the 130 MHz grade,
# and release 1.1's workload power at 115 MHz
[[goal]]
figure = "cell_area_um2"
max = 621340

[[goal]]
figure = "power_mw"
max = 48.00
