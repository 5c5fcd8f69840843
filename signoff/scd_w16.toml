# =============================================================================
# scd_w16.toml : sign-off of the derivative scd-w16 at 115 MHz
# =============================================================================

include = ["signoff/scd_w16.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd_w16.base.toml", "signoff/scd_w16.feed.toml"]
name    = "scd-w16"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# As for scd, the extra rules run from a full-deck configuration of their own
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Area and power (specification, section 12.6)
# -----------------------------------------------------------------------------

# scd's bar for the one layout at 115 and 130 MHz
[[goal]]
figure = "cell_area_um2"
max = 621340

# scd's 48.00 mW at 115 MHz with its 18.0 mW of macro accesses replaced by
# the derivative's 23.5 mW (four reads and three writes a beat)
[[goal]]
figure = "power_mw"
max = 53.50
