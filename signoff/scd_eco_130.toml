# =============================================================================
# scd_eco_130.toml : sign-off of a metal-only change at the 130 MHz grade
# =============================================================================

# scd_eco.toml with the limits and modes of the 130 MHz grade, as
# scd_130.toml differs from scd.toml, for a base whose wafers are sold at
# 130 MHz as well (eco/bases.tcl)
include = ["signoff/scd_130.limits.toml", "signoff/scd.common.toml", "signoff/scd_130.modes.toml", "signoff/scd.feed.toml", "signoff/scd_eco.base.toml"]
name    = "scd-eco-130"

# The flow folder of the released layout that the change starts from; make
# eco-signoff always gives it
[vars]
base_flow = "$build/flow"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The bench's sustained run takes clk's period as a plusarg, so the workload
# runs at the grade's period
[power]
workload = "test=workload +period_ns=7.692"
