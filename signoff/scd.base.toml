# =============================================================================
# scd.base.toml : design and layout files of the base design
# =============================================================================

design = "design.json"

[files]
synth = "$build/syn/scd_top.v"
def   = "$build/flow/final.def"
gds   = "$build/flow/final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
