# =============================================================================
# scd_compact_fulldeck.toml : scd-compact with the kit's extra and density rules
# =============================================================================

include = ["signoff/scd_compact.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd_compact.base.toml", "signoff/scd_compact.feed.toml"]
name    = "scd-compact-fulldeck"

# The extra rules took about half an hour on this die, on one core each
patience = 4

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

[decks]
extra_rules = true
density     = true
