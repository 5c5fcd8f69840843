# =============================================================================
# scd_eco.common.toml : files, freeze and targets of every metal-only change
# =============================================================================

# The patched copy that make writes from the base's sources and eco/, in the
# base's own folder (-D eco=build/eco/2.0), under the level's top
design = "$eco/src/design.json"

[files]
synth = "$eco/syn/$top.v"
def   = "$eco/flow/final.def"
gds   = "$eco/flow/final.gds"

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

# Every level's own configuration holds the one layout's cell area to
# release 1.4's and 3% (specification, section 8.3)
[[goal]]
figure = "cell_area_um2"
max = 621340
