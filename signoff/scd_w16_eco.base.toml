# =============================================================================
# scd_w16_eco.base.toml : top, macro and base of a change on scd-w16
# =============================================================================

# make eco-signoff always gives the base's flow folder and the change's
# folder; without them the head's own build of scd-w16 is the base
[vars]
top       = "scd_w16_top"
base_flow = "$build/w16/flow"
eco       = "$build/eco/2.6-w16"

[[macro]]
name = "RM_IHPSG13_2P_1024x16_c2_bm_bist"
