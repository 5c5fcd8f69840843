# =============================================================================
# scd_w16_eco.toml : sign-off of a metal-only change on scd-w16 at 115 MHz
# =============================================================================

include = ["signoff/scd_w16.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd_w16.feed.toml",
           "signoff/scd_eco.common.toml", "signoff/scd_w16_eco.base.toml"]
name    = "scd-w16-eco"

# -----------------------------------------------------------------------------
# Power (specification, section 12.6)
# -----------------------------------------------------------------------------

# scd_w16.toml's goal, with the derivative's macro accesses
[[goal]]
figure = "power_mw"
max = 53.50
