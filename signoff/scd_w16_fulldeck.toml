# =============================================================================
# scd_w16_fulldeck.toml : scd-w16 with the kit's extra and density rules
# =============================================================================

include = ["signoff/scd_w16.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd_w16.base.toml", "signoff/scd_w16.feed.toml"]
name    = "scd-w16-fulldeck"

# The extra rules take over an hour on a die of this size
patience = 4

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

[decks]
extra_rules = true
density     = true
