# =============================================================================
# scd_w16.base.toml : design and layout files of scd-w16
# =============================================================================

design = "designs/scd_w16.json"

[files]
synth = "$build/w16/syn/scd_w16_top.v"
def   = "$build/w16/flow/final.def"
gds   = "$build/w16/flow/final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x16_c2_bm_bist"
