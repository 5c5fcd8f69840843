# =============================================================================
# scd.toml : sign-off configuration of level scd
# =============================================================================

include = ["signoff/scd.limits.toml", "signoff/scd.common.toml", "signoff/scd.base.toml", "signoff/scd.feed.toml"]

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# Over 21,000 cells the extra rules run on one core for longer than the rest
# of the sign-off together, so they are left out as at a release; the full
# deck runs from scd_fulldeck.toml
[decks]
extra_rules = false
