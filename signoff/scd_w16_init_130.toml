# =============================================================================
# scd_w16_init_130.toml : scd-w16's drop during the initialization at 130 MHz
# =============================================================================

include = ["signoff/scd_w16_130.limits.toml", "signoff/scd.common.toml", "signoff/scd_130.modes.toml", "signoff/scd_w16.base.toml", "signoff/scd_w16.feed.toml"]
name    = "scd-w16-init-130"

[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The initialization writes all twenty macro ports in every cycle. At
# 7.692 ns the workload run's initialization ends sooner than at 115 MHz;
# make w16-init-window reads rst_n and vid_in_ready from that run's trace and
# checks that this window lies inside it.
[power]
workload = "test=workload +period_ns=7.692"
from_ns  = 500
to_ns    = 3800
