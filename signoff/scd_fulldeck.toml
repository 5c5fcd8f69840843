# =============================================================================
# scd_fulldeck.toml : scd with the kit's extra and density rules
# =============================================================================

include = ["signoff/scd.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd.base.toml", "signoff/scd.feed.toml"]
name    = "scd-fulldeck"

# The extra rules take over an hour on a die of this size
patience = 4

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

[decks]
extra_rules = true
density     = true
