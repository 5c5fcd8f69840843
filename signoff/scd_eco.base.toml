# =============================================================================
# scd_eco.base.toml : top, macro and base of a metal-only change on scd
# =============================================================================

# make eco-signoff always gives the base's flow folder and the change's
# folder; without them the head's own build of scd is the base
[vars]
top       = "scd_top"
base_flow = "$build/flow"
eco       = "$build/eco/2.6"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
