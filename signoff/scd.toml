# =============================================================================
# scd.toml : sign-off configuration of level scd
# =============================================================================

include = "signoff/scd.limits.toml"
design = "design.json"

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

[files]
synth = "build/syn/scd_top.v"
def   = "build/flow/6_detail.def"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The layout is made with the kit's own technology LEF, whose via rules and
# TopMetal1 pitch differ from the stock flow's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/scd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scd_shift.sdc"]

# -----------------------------------------------------------------------------
# Ports beyond the specification's interfaces
# -----------------------------------------------------------------------------

# Scan chains shift at 25 MHz; the budget also holds the chain ends in func
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
load_ff = 10

# Clocks, asynchronous resets and static test controls
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
