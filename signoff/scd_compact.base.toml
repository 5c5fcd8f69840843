# =============================================================================
# scd_compact.base.toml : design and layout files of scd-compact
# =============================================================================

design = "designs/scd_compact.json"

[files]
synth = "$build/compact/syn/scd_top.v"
def   = "$build/compact/flow/final.def"
gds   = "$build/compact/flow/final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
