# =============================================================================
# scd_eco.toml : sign-off of a metal-only change on a released layout
# =============================================================================

include = ["signoff/scd.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd.feed.toml", "signoff/scd_eco.base.toml"]
name    = "scd-eco"

# The flow folder of the released layout that the change starts from. make
# eco-signoff always gives it (-D base_flow=build/base_1_4/build/flow for
# release 1.4), and without it the head's own build is the base.
[vars]
base_flow = "$build/flow"
