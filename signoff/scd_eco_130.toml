# =============================================================================
# scd_eco_130.toml : sign-off of a metal-only change at the 130 MHz grade
# =============================================================================

# scd_eco.toml with the limits and modes of the 130 MHz grade, as
# scd_130.toml differs from scd.toml, for a base whose wafers are sold at
# 130 MHz as well (eco/bases.tcl)
include = ["signoff/scd_130.limits.toml", "signoff/scd.common.toml", "signoff/scd_130.modes.toml", "signoff/scd.feed.toml"]
name    = "scd-eco-130"

# The patched copy that make writes from the base design and eco/
design = "$build/eco/src/design.json"

# The flow folder of the released layout that the change starts from. make
# eco-signoff always gives it, and without it the head's own build is the
# base.
[vars]
base_flow = "$build/flow"

[files]
synth = "$build/eco/syn/scd_top.v"
def   = "$build/eco/flow/final.def"
gds   = "$build/eco/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The layout is the one that scd_eco.toml judges, whose decks run there
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The bench's sustained run takes clk's period as a plusarg, so the workload
# runs at the grade's period
[power]
workload = "test=workload +period_ns=7.692"

# -----------------------------------------------------------------------------
# Frozen base layers of the released layout
# -----------------------------------------------------------------------------

# The change stops unless this DEF has the SHA-256 recorded at its release
[frozen]
start  = "$base_flow/final.def"
keep   = ["base_layers", "ports", "pins", "outline", "clock_tree"]
reason = "a metal-only change revises wafers made with the base layers of the release it starts from"

# -----------------------------------------------------------------------------
# Targets of a change
# -----------------------------------------------------------------------------

# A change adds its bound on rerouted nets, which the specification derives
# from its patch
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
