# =============================================================================
# scd_compact_eco.toml : sign-off of a change on scd-compact at 115 MHz
# =============================================================================

include = ["signoff/scd_compact.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd_compact.feed.toml",
           "signoff/scd_eco.common.toml", "signoff/scd_compact_eco.base.toml"]
name    = "scd-compact-eco"

# -----------------------------------------------------------------------------
# Power (specification, sections 8.3 and 13.5)
# -----------------------------------------------------------------------------

# scd_compact.toml's goal
[[goal]]
figure = "power_mw"
max = 48.00
