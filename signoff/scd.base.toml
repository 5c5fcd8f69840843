# =============================================================================
# scd.base.toml : design and layout files of the base design
# =============================================================================

design = "design.json"

[files]
synth = "$build/syn/scd_top.v"
def   = "$build/flow/final.def"
gds   = "$build/flow/final.gds"
