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

# Release 1.1's cell area and workload power, which release 1.2 exceeded
[[goal]]
figure = "cell_area_um2"
max = 612052

[[goal]]
figure = "power_mw"
max = 48.00
