# =============================================================================
# scd_eco.base.toml : files, freeze and targets of a metal-only change
# =============================================================================

# The patched copy that make writes from the base design and eco/
design = "$build/eco/src/design.json"

[files]
synth = "$build/eco/syn/scd_top.v"
def   = "$build/eco/flow/final.def"
gds   = "$build/eco/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Over 21,000 cells the extra rules run on one core for longer than the rest
# of the sign-off together, as for the base design
[decks]
extra_rules = false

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
