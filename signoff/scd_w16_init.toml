# =============================================================================
# scd_w16_init.toml : scd-w16's drop during the initialization
# =============================================================================

include = ["signoff/scd_w16.limits.toml", "signoff/scd.common.toml", "signoff/scd.modes.toml", "signoff/scd_w16.base.toml", "signoff/scd_w16.feed.toml"]
name    = "scd-w16-init"

[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The initialization writes all twenty macro ports in every cycle. In the
# workload run rst_n is released at 108 ns and vid_in_ready rises at
# 4,700 ns, 528 clk cycles later, so the window from 500 to 4,300 ns lies
# inside the 512 cycles of the initialization.
[power]
workload = "test=workload"
from_ns  = 500
to_ns    = 4300
