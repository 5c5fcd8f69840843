# =============================================================================
# scd_eco.toml : sign-off of a metal-only change on scd at 115 MHz
# =============================================================================

include = ["signoff/scd.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd.feed.toml",
           "signoff/scd_eco.common.toml", "signoff/scd_eco.base.toml"]
name    = "scd-eco"

# -----------------------------------------------------------------------------
# Power (specification, section 8.3)
# -----------------------------------------------------------------------------

# scd.toml's goal
[[goal]]
figure = "power_mw"
max = 48.00
