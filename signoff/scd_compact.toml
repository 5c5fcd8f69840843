# =============================================================================
# scd_compact.toml : sign-off of scd in the compact outline at 115 MHz
# =============================================================================

include = ["signoff/scd_compact.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd_compact.base.toml", "signoff/scd_compact.feed.toml"]
name    = "scd-compact"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# As for scd, the extra rules run from a full-deck configuration of their own
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Area and power (specification, sections 8.3 and 13.5)
# -----------------------------------------------------------------------------

# scd's goals: the same netlist at 115 MHz in a smaller outline
[[goal]]
figure = "cell_area_um2"
max = 621340

[[goal]]
figure = "power_mw"
max = 48.00
