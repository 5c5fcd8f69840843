# =============================================================================
# scd.common.toml : sign-off settings shared by the scd runs
# =============================================================================

design = "design.json"

# A second build folder is judged with -D build=FOLDER
[vars]
build = "build"

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

[files]
synth = "$build/syn/scd_top.v"
def   = "$build/flow/final.def"
gds   = "$build/flow/final.gds"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The layout is made with the kit's own technology LEF, whose via rules and
# TopMetal1 pitch differ from the stock flow's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The cells are timed with the kit's own Liberty, revision 0.1.4, which the
# flow and the hand-off models use; the stock flow platform's copy is the
# older revision 0.1.3
[[corner]]
name = "slow_1p08V_125C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

# APB accesses are word aligned and every register field lies in the low half
# of the write data, so these inputs are never decoded
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word-aligned APB addresses, and register fields in pwdata[15:0] only (interface document, APB registers)"

# -----------------------------------------------------------------------------
# Crossings between clk and pclk (specification 5.3)
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.copy_req", "u_apb.copy_ack", "u_apb.fetch_req", "u_apb.clk_in_reset",
        "u_apb.pclk_in_reset", "u_apb.cfg_pending", "u_intake.init_busy"]
reason = "two-flop scd_sync chains: request, acknowledge, fetch request, both reset states, and the pending and init busy status"

[[crossing]]
scheme = "qualified"
from = ["u_apb.shadow_comb_rank", "u_apb.shadow_dev_rate", "u_apb.shadow_init_dev",
        "u_apb.shadow_mean_rate", "u_apb.shadow_out_shift", "u_apb.shadow_threshold",
        "u_apb.g_stat[*].rank", "u_apb.g_stat[*].weight", "u_apb.command"]
gated_by = ["u_apb.u_copy_req_sync.q"]
reason = "shadow registers and command bits are held stable while copy_req is high and loaded in clk under the synchronized copy_req"

[[crossing]]
scheme = "qualified"
from = ["u_apb.sweep_snapshot", "u_apb.frame_error_snapshot", "u_apb.detect_snapshot",
        "u_apb.copy_reject"]
gated_by = ["u_apb.u_copy_ack_sync.q"]
reason = "the reject bit and counter snapshots are held stable while copy_ack is high and loaded in pclk under the synchronized copy_ack"

# Each reset asserts asynchronously and releases through scd_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n and presetn release through their own two-flop scd_reset_sync"

# In shift mode test_mode bypasses the reset synchronizers, and both resets
# stay inactive while the chains shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses scd_reset_sync during test; the tester holds rst_n and presetn high while the chains shift"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The chip feeds each rail where its TopMetal2 straps cross the block's
# TopMetal1 straps: one point on every strap each 100 um along y, from 50 um.
# Written by scripts/power_sources.py build/flow/final.def 100.
[power]
sources.VDD = [["TopMetal1", 28.96, 50.00],
    ["TopMetal1", 28.96, 150.00],
    ["TopMetal1", 28.96, 250.00],
    ["TopMetal1", 28.96, 350.00],
    ["TopMetal1", 28.96, 450.00],
    ["TopMetal1", 28.96, 550.00],
    ["TopMetal1", 28.96, 650.00],
    ["TopMetal1", 28.96, 750.00],
    ["TopMetal1", 28.96, 850.00],
    ["TopMetal1", 28.96, 950.00],
    ["TopMetal1", 28.96, 1050.00],
    ["TopMetal1", 28.96, 1150.00],
    ["TopMetal1", 28.96, 1250.00],
    ["TopMetal1", 28.96, 1350.00],
    ["TopMetal1", 28.96, 1450.00],
    ["TopMetal1", 28.96, 1550.00],
    ["TopMetal1", 104.56, 50.00],
    ["TopMetal1", 104.56, 150.00],
    ["TopMetal1", 104.56, 250.00],
    ["TopMetal1", 104.56, 350.00],
    ["TopMetal1", 104.56, 450.00],
    ["TopMetal1", 104.56, 550.00],
    ["TopMetal1", 104.56, 650.00],
    ["TopMetal1", 104.56, 750.00],
    ["TopMetal1", 104.56, 850.00],
    ["TopMetal1", 104.56, 950.00],
    ["TopMetal1", 104.56, 1050.00],
    ["TopMetal1", 104.56, 1150.00],
    ["TopMetal1", 104.56, 1250.00],
    ["TopMetal1", 104.56, 1350.00],
    ["TopMetal1", 104.56, 1450.00],
    ["TopMetal1", 104.56, 1550.00],
    ["TopMetal1", 180.16, 50.00],
    ["TopMetal1", 180.16, 150.00],
    ["TopMetal1", 180.16, 250.00],
    ["TopMetal1", 180.16, 350.00],
    ["TopMetal1", 180.16, 450.00],
    ["TopMetal1", 180.16, 550.00],
    ["TopMetal1", 180.16, 650.00],
    ["TopMetal1", 180.16, 750.00],
    ["TopMetal1", 180.16, 850.00],
    ["TopMetal1", 180.16, 950.00],
    ["TopMetal1", 180.16, 1050.00],
    ["TopMetal1", 180.16, 1150.00],
    ["TopMetal1", 180.16, 1250.00],
    ["TopMetal1", 180.16, 1350.00],
    ["TopMetal1", 180.16, 1450.00],
    ["TopMetal1", 180.16, 1550.00],
    ["TopMetal1", 255.76, 50.00],
    ["TopMetal1", 255.76, 150.00],
    ["TopMetal1", 255.76, 250.00],
    ["TopMetal1", 255.76, 350.00],
    ["TopMetal1", 255.76, 450.00],
    ["TopMetal1", 255.76, 550.00],
    ["TopMetal1", 255.76, 650.00],
    ["TopMetal1", 255.76, 750.00],
    ["TopMetal1", 255.76, 850.00],
    ["TopMetal1", 255.76, 950.00],
    ["TopMetal1", 255.76, 1050.00],
    ["TopMetal1", 255.76, 1150.00],
    ["TopMetal1", 255.76, 1250.00],
    ["TopMetal1", 255.76, 1350.00],
    ["TopMetal1", 255.76, 1450.00],
    ["TopMetal1", 255.76, 1550.00],
    ["TopMetal1", 331.36, 50.00],
    ["TopMetal1", 331.36, 150.00],
    ["TopMetal1", 331.36, 250.00],
    ["TopMetal1", 331.36, 350.00],
    ["TopMetal1", 331.36, 450.00],
    ["TopMetal1", 331.36, 550.00],
    ["TopMetal1", 331.36, 650.00],
    ["TopMetal1", 331.36, 750.00],
    ["TopMetal1", 331.36, 850.00],
    ["TopMetal1", 331.36, 950.00],
    ["TopMetal1", 331.36, 1050.00],
    ["TopMetal1", 331.36, 1150.00],
    ["TopMetal1", 331.36, 1250.00],
    ["TopMetal1", 331.36, 1350.00],
    ["TopMetal1", 331.36, 1450.00],
    ["TopMetal1", 331.36, 1550.00],
    ["TopMetal1", 406.96, 50.00],
    ["TopMetal1", 406.96, 150.00],
    ["TopMetal1", 406.96, 250.00],
    ["TopMetal1", 406.96, 350.00],
    ["TopMetal1", 406.96, 450.00],
    ["TopMetal1", 406.96, 550.00],
    ["TopMetal1", 406.96, 650.00],
    ["TopMetal1", 406.96, 750.00],
    ["TopMetal1", 406.96, 850.00],
    ["TopMetal1", 406.96, 950.00],
    ["TopMetal1", 406.96, 1050.00],
    ["TopMetal1", 406.96, 1150.00],
    ["TopMetal1", 406.96, 1250.00],
    ["TopMetal1", 406.96, 1350.00],
    ["TopMetal1", 406.96, 1450.00],
    ["TopMetal1", 406.96, 1550.00],
    ["TopMetal1", 482.56, 50.00],
    ["TopMetal1", 482.56, 150.00],
    ["TopMetal1", 482.56, 250.00],
    ["TopMetal1", 482.56, 350.00],
    ["TopMetal1", 482.56, 450.00],
    ["TopMetal1", 482.56, 550.00],
    ["TopMetal1", 482.56, 650.00],
    ["TopMetal1", 482.56, 750.00],
    ["TopMetal1", 482.56, 850.00],
    ["TopMetal1", 482.56, 950.00],
    ["TopMetal1", 482.56, 1050.00],
    ["TopMetal1", 482.56, 1150.00],
    ["TopMetal1", 482.56, 1250.00],
    ["TopMetal1", 482.56, 1350.00],
    ["TopMetal1", 482.56, 1450.00],
    ["TopMetal1", 482.56, 1550.00],
    ["TopMetal1", 558.16, 50.00],
    ["TopMetal1", 558.16, 150.00],
    ["TopMetal1", 558.16, 250.00],
    ["TopMetal1", 558.16, 350.00],
    ["TopMetal1", 558.16, 450.00],
    ["TopMetal1", 558.16, 550.00],
    ["TopMetal1", 558.16, 650.00],
    ["TopMetal1", 558.16, 750.00],
    ["TopMetal1", 558.16, 850.00],
    ["TopMetal1", 558.16, 950.00],
    ["TopMetal1", 558.16, 1050.00],
    ["TopMetal1", 558.16, 1150.00],
    ["TopMetal1", 558.16, 1250.00],
    ["TopMetal1", 558.16, 1350.00],
    ["TopMetal1", 558.16, 1450.00],
    ["TopMetal1", 558.16, 1550.00],
    ["TopMetal1", 633.76, 50.00],
    ["TopMetal1", 633.76, 150.00],
    ["TopMetal1", 633.76, 250.00],
    ["TopMetal1", 633.76, 350.00],
    ["TopMetal1", 633.76, 450.00],
    ["TopMetal1", 633.76, 550.00],
    ["TopMetal1", 633.76, 650.00],
    ["TopMetal1", 633.76, 750.00],
    ["TopMetal1", 633.76, 850.00],
    ["TopMetal1", 633.76, 950.00],
    ["TopMetal1", 633.76, 1050.00],
    ["TopMetal1", 633.76, 1150.00],
    ["TopMetal1", 633.76, 1250.00],
    ["TopMetal1", 633.76, 1350.00],
    ["TopMetal1", 633.76, 1450.00],
    ["TopMetal1", 633.76, 1550.00],
    ["TopMetal1", 709.36, 50.00],
    ["TopMetal1", 709.36, 150.00],
    ["TopMetal1", 709.36, 250.00],
    ["TopMetal1", 709.36, 350.00],
    ["TopMetal1", 709.36, 450.00],
    ["TopMetal1", 709.36, 550.00],
    ["TopMetal1", 709.36, 650.00],
    ["TopMetal1", 709.36, 750.00],
    ["TopMetal1", 709.36, 850.00],
    ["TopMetal1", 709.36, 950.00],
    ["TopMetal1", 709.36, 1050.00],
    ["TopMetal1", 709.36, 1150.00],
    ["TopMetal1", 709.36, 1250.00],
    ["TopMetal1", 709.36, 1350.00],
    ["TopMetal1", 709.36, 1450.00],
    ["TopMetal1", 709.36, 1550.00],
    ["TopMetal1", 784.96, 50.00],
    ["TopMetal1", 784.96, 150.00],
    ["TopMetal1", 784.96, 250.00],
    ["TopMetal1", 784.96, 350.00],
    ["TopMetal1", 784.96, 450.00],
    ["TopMetal1", 784.96, 550.00],
    ["TopMetal1", 784.96, 650.00],
    ["TopMetal1", 784.96, 750.00],
    ["TopMetal1", 784.96, 850.00],
    ["TopMetal1", 784.96, 950.00],
    ["TopMetal1", 784.96, 1050.00],
    ["TopMetal1", 784.96, 1150.00],
    ["TopMetal1", 784.96, 1250.00],
    ["TopMetal1", 784.96, 1350.00],
    ["TopMetal1", 784.96, 1450.00],
    ["TopMetal1", 784.96, 1550.00],
    ["TopMetal1", 860.56, 50.00],
    ["TopMetal1", 860.56, 150.00],
    ["TopMetal1", 860.56, 250.00],
    ["TopMetal1", 860.56, 350.00],
    ["TopMetal1", 860.56, 450.00],
    ["TopMetal1", 860.56, 550.00],
    ["TopMetal1", 860.56, 650.00],
    ["TopMetal1", 860.56, 750.00],
    ["TopMetal1", 860.56, 850.00],
    ["TopMetal1", 860.56, 950.00],
    ["TopMetal1", 860.56, 1050.00],
    ["TopMetal1", 860.56, 1150.00],
    ["TopMetal1", 860.56, 1250.00],
    ["TopMetal1", 860.56, 1350.00],
    ["TopMetal1", 860.56, 1450.00],
    ["TopMetal1", 860.56, 1550.00],
    ["TopMetal1", 936.16, 50.00],
    ["TopMetal1", 936.16, 150.00],
    ["TopMetal1", 936.16, 250.00],
    ["TopMetal1", 936.16, 350.00],
    ["TopMetal1", 936.16, 450.00],
    ["TopMetal1", 936.16, 550.00],
    ["TopMetal1", 936.16, 650.00],
    ["TopMetal1", 936.16, 750.00],
    ["TopMetal1", 936.16, 850.00],
    ["TopMetal1", 936.16, 950.00],
    ["TopMetal1", 936.16, 1050.00],
    ["TopMetal1", 936.16, 1150.00],
    ["TopMetal1", 936.16, 1250.00],
    ["TopMetal1", 936.16, 1350.00],
    ["TopMetal1", 936.16, 1450.00],
    ["TopMetal1", 936.16, 1550.00],
    ["TopMetal1", 1011.76, 50.00],
    ["TopMetal1", 1011.76, 150.00],
    ["TopMetal1", 1011.76, 250.00],
    ["TopMetal1", 1011.76, 350.00],
    ["TopMetal1", 1011.76, 450.00],
    ["TopMetal1", 1011.76, 550.00],
    ["TopMetal1", 1011.76, 650.00],
    ["TopMetal1", 1011.76, 750.00],
    ["TopMetal1", 1011.76, 850.00],
    ["TopMetal1", 1011.76, 950.00],
    ["TopMetal1", 1011.76, 1050.00],
    ["TopMetal1", 1011.76, 1150.00],
    ["TopMetal1", 1011.76, 1250.00],
    ["TopMetal1", 1011.76, 1350.00],
    ["TopMetal1", 1011.76, 1450.00],
    ["TopMetal1", 1011.76, 1550.00],
    ["TopMetal1", 1087.36, 50.00],
    ["TopMetal1", 1087.36, 150.00],
    ["TopMetal1", 1087.36, 250.00],
    ["TopMetal1", 1087.36, 350.00],
    ["TopMetal1", 1087.36, 450.00],
    ["TopMetal1", 1087.36, 550.00],
    ["TopMetal1", 1087.36, 650.00],
    ["TopMetal1", 1087.36, 750.00],
    ["TopMetal1", 1087.36, 850.00],
    ["TopMetal1", 1087.36, 950.00],
    ["TopMetal1", 1087.36, 1050.00],
    ["TopMetal1", 1087.36, 1150.00],
    ["TopMetal1", 1087.36, 1250.00],
    ["TopMetal1", 1087.36, 1350.00],
    ["TopMetal1", 1087.36, 1450.00],
    ["TopMetal1", 1087.36, 1550.00],
    ["TopMetal1", 1162.96, 50.00],
    ["TopMetal1", 1162.96, 150.00],
    ["TopMetal1", 1162.96, 250.00],
    ["TopMetal1", 1162.96, 350.00],
    ["TopMetal1", 1162.96, 450.00],
    ["TopMetal1", 1162.96, 550.00],
    ["TopMetal1", 1162.96, 650.00],
    ["TopMetal1", 1162.96, 750.00],
    ["TopMetal1", 1162.96, 850.00],
    ["TopMetal1", 1162.96, 950.00],
    ["TopMetal1", 1162.96, 1050.00],
    ["TopMetal1", 1162.96, 1150.00],
    ["TopMetal1", 1162.96, 1250.00],
    ["TopMetal1", 1162.96, 1350.00],
    ["TopMetal1", 1162.96, 1450.00],
    ["TopMetal1", 1162.96, 1550.00],
    ["TopMetal1", 1238.56, 50.00],
    ["TopMetal1", 1238.56, 150.00],
    ["TopMetal1", 1238.56, 250.00],
    ["TopMetal1", 1238.56, 350.00],
    ["TopMetal1", 1238.56, 450.00],
    ["TopMetal1", 1238.56, 550.00],
    ["TopMetal1", 1238.56, 650.00],
    ["TopMetal1", 1238.56, 750.00],
    ["TopMetal1", 1238.56, 850.00],
    ["TopMetal1", 1238.56, 950.00],
    ["TopMetal1", 1238.56, 1050.00],
    ["TopMetal1", 1238.56, 1150.00],
    ["TopMetal1", 1238.56, 1250.00],
    ["TopMetal1", 1238.56, 1350.00],
    ["TopMetal1", 1238.56, 1450.00],
    ["TopMetal1", 1238.56, 1550.00],
    ["TopMetal1", 1314.16, 50.00],
    ["TopMetal1", 1314.16, 150.00],
    ["TopMetal1", 1314.16, 250.00],
    ["TopMetal1", 1314.16, 350.00],
    ["TopMetal1", 1314.16, 450.00],
    ["TopMetal1", 1314.16, 550.00],
    ["TopMetal1", 1314.16, 650.00],
    ["TopMetal1", 1314.16, 750.00],
    ["TopMetal1", 1314.16, 850.00],
    ["TopMetal1", 1314.16, 950.00],
    ["TopMetal1", 1314.16, 1050.00],
    ["TopMetal1", 1314.16, 1150.00],
    ["TopMetal1", 1314.16, 1250.00],
    ["TopMetal1", 1314.16, 1350.00],
    ["TopMetal1", 1314.16, 1450.00],
    ["TopMetal1", 1314.16, 1550.00],
    ["TopMetal1", 1389.76, 50.00],
    ["TopMetal1", 1389.76, 150.00],
    ["TopMetal1", 1389.76, 250.00],
    ["TopMetal1", 1389.76, 350.00],
    ["TopMetal1", 1389.76, 450.00],
    ["TopMetal1", 1389.76, 550.00],
    ["TopMetal1", 1389.76, 650.00],
    ["TopMetal1", 1389.76, 750.00],
    ["TopMetal1", 1389.76, 850.00],
    ["TopMetal1", 1389.76, 950.00],
    ["TopMetal1", 1389.76, 1050.00],
    ["TopMetal1", 1389.76, 1150.00],
    ["TopMetal1", 1389.76, 1250.00],
    ["TopMetal1", 1389.76, 1350.00],
    ["TopMetal1", 1389.76, 1450.00],
    ["TopMetal1", 1389.76, 1550.00],
    ["TopMetal1", 1465.36, 50.00],
    ["TopMetal1", 1465.36, 150.00],
    ["TopMetal1", 1465.36, 250.00],
    ["TopMetal1", 1465.36, 350.00],
    ["TopMetal1", 1465.36, 450.00],
    ["TopMetal1", 1465.36, 550.00],
    ["TopMetal1", 1465.36, 650.00],
    ["TopMetal1", 1465.36, 750.00],
    ["TopMetal1", 1465.36, 850.00],
    ["TopMetal1", 1465.36, 950.00],
    ["TopMetal1", 1465.36, 1050.00],
    ["TopMetal1", 1465.36, 1150.00],
    ["TopMetal1", 1465.36, 1250.00],
    ["TopMetal1", 1465.36, 1350.00],
    ["TopMetal1", 1465.36, 1450.00],
    ["TopMetal1", 1465.36, 1550.00],
    ["TopMetal1", 1540.96, 50.00],
    ["TopMetal1", 1540.96, 150.00],
    ["TopMetal1", 1540.96, 250.00],
    ["TopMetal1", 1540.96, 350.00],
    ["TopMetal1", 1540.96, 450.00],
    ["TopMetal1", 1540.96, 550.00],
    ["TopMetal1", 1540.96, 650.00],
    ["TopMetal1", 1540.96, 750.00],
    ["TopMetal1", 1540.96, 850.00],
    ["TopMetal1", 1540.96, 950.00],
    ["TopMetal1", 1540.96, 1050.00],
    ["TopMetal1", 1540.96, 1150.00],
    ["TopMetal1", 1540.96, 1250.00],
    ["TopMetal1", 1540.96, 1350.00],
    ["TopMetal1", 1540.96, 1450.00],
    ["TopMetal1", 1540.96, 1550.00],
    ["TopMetal1", 1616.56, 50.00],
    ["TopMetal1", 1616.56, 150.00],
    ["TopMetal1", 1616.56, 250.00],
    ["TopMetal1", 1616.56, 350.00],
    ["TopMetal1", 1616.56, 450.00],
    ["TopMetal1", 1616.56, 550.00],
    ["TopMetal1", 1616.56, 650.00],
    ["TopMetal1", 1616.56, 750.00],
    ["TopMetal1", 1616.56, 850.00],
    ["TopMetal1", 1616.56, 950.00],
    ["TopMetal1", 1616.56, 1050.00],
    ["TopMetal1", 1616.56, 1150.00],
    ["TopMetal1", 1616.56, 1250.00],
    ["TopMetal1", 1616.56, 1350.00],
    ["TopMetal1", 1616.56, 1450.00],
    ["TopMetal1", 1616.56, 1550.00],
    ["TopMetal1", 1692.16, 50.00],
    ["TopMetal1", 1692.16, 150.00],
    ["TopMetal1", 1692.16, 250.00],
    ["TopMetal1", 1692.16, 350.00],
    ["TopMetal1", 1692.16, 450.00],
    ["TopMetal1", 1692.16, 550.00],
    ["TopMetal1", 1692.16, 650.00],
    ["TopMetal1", 1692.16, 750.00],
    ["TopMetal1", 1692.16, 850.00],
    ["TopMetal1", 1692.16, 950.00],
    ["TopMetal1", 1692.16, 1050.00],
    ["TopMetal1", 1692.16, 1150.00],
    ["TopMetal1", 1692.16, 1250.00],
    ["TopMetal1", 1692.16, 1350.00],
    ["TopMetal1", 1692.16, 1450.00],
    ["TopMetal1", 1692.16, 1550.00],
    ["TopMetal1", 1767.76, 50.00],
    ["TopMetal1", 1767.76, 150.00],
    ["TopMetal1", 1767.76, 250.00],
    ["TopMetal1", 1767.76, 350.00],
    ["TopMetal1", 1767.76, 450.00],
    ["TopMetal1", 1767.76, 550.00],
    ["TopMetal1", 1767.76, 650.00],
    ["TopMetal1", 1767.76, 750.00],
    ["TopMetal1", 1767.76, 850.00],
    ["TopMetal1", 1767.76, 950.00],
    ["TopMetal1", 1767.76, 1050.00],
    ["TopMetal1", 1767.76, 1150.00],
    ["TopMetal1", 1767.76, 1250.00],
    ["TopMetal1", 1767.76, 1350.00],
    ["TopMetal1", 1767.76, 1450.00],
    ["TopMetal1", 1767.76, 1550.00],
    ["TopMetal1", 1843.36, 50.00],
    ["TopMetal1", 1843.36, 150.00],
    ["TopMetal1", 1843.36, 250.00],
    ["TopMetal1", 1843.36, 350.00],
    ["TopMetal1", 1843.36, 450.00],
    ["TopMetal1", 1843.36, 550.00],
    ["TopMetal1", 1843.36, 650.00],
    ["TopMetal1", 1843.36, 750.00],
    ["TopMetal1", 1843.36, 850.00],
    ["TopMetal1", 1843.36, 950.00],
    ["TopMetal1", 1843.36, 1050.00],
    ["TopMetal1", 1843.36, 1150.00],
    ["TopMetal1", 1843.36, 1250.00],
    ["TopMetal1", 1843.36, 1350.00],
    ["TopMetal1", 1843.36, 1450.00],
    ["TopMetal1", 1843.36, 1550.00],
    ["TopMetal1", 1918.96, 50.00],
    ["TopMetal1", 1918.96, 150.00],
    ["TopMetal1", 1918.96, 250.00],
    ["TopMetal1", 1918.96, 350.00],
    ["TopMetal1", 1918.96, 450.00],
    ["TopMetal1", 1918.96, 550.00],
    ["TopMetal1", 1918.96, 650.00],
    ["TopMetal1", 1918.96, 750.00],
    ["TopMetal1", 1918.96, 850.00],
    ["TopMetal1", 1918.96, 950.00],
    ["TopMetal1", 1918.96, 1050.00],
    ["TopMetal1", 1918.96, 1150.00],
    ["TopMetal1", 1918.96, 1250.00],
    ["TopMetal1", 1918.96, 1350.00],
    ["TopMetal1", 1918.96, 1450.00],
    ["TopMetal1", 1918.96, 1550.00],
    ["TopMetal1", 1994.56, 50.00],
    ["TopMetal1", 1994.56, 150.00],
    ["TopMetal1", 1994.56, 250.00],
    ["TopMetal1", 1994.56, 350.00],
    ["TopMetal1", 1994.56, 450.00],
    ["TopMetal1", 1994.56, 550.00],
    ["TopMetal1", 1994.56, 650.00],
    ["TopMetal1", 1994.56, 750.00],
    ["TopMetal1", 1994.56, 850.00],
    ["TopMetal1", 1994.56, 950.00],
    ["TopMetal1", 1994.56, 1050.00],
    ["TopMetal1", 1994.56, 1150.00],
    ["TopMetal1", 1994.56, 1250.00],
    ["TopMetal1", 1994.56, 1350.00],
    ["TopMetal1", 1994.56, 1450.00],
    ["TopMetal1", 1994.56, 1550.00],
    ["TopMetal1", 2070.16, 50.00],
    ["TopMetal1", 2070.16, 150.00],
    ["TopMetal1", 2070.16, 250.00],
    ["TopMetal1", 2070.16, 350.00],
    ["TopMetal1", 2070.16, 450.00],
    ["TopMetal1", 2070.16, 550.00],
    ["TopMetal1", 2070.16, 650.00],
    ["TopMetal1", 2070.16, 750.00],
    ["TopMetal1", 2070.16, 850.00],
    ["TopMetal1", 2070.16, 950.00],
    ["TopMetal1", 2070.16, 1050.00],
    ["TopMetal1", 2070.16, 1150.00],
    ["TopMetal1", 2070.16, 1250.00],
    ["TopMetal1", 2070.16, 1350.00],
    ["TopMetal1", 2070.16, 1450.00],
    ["TopMetal1", 2070.16, 1550.00],
    ["TopMetal1", 2145.76, 50.00],
    ["TopMetal1", 2145.76, 150.00],
    ["TopMetal1", 2145.76, 250.00],
    ["TopMetal1", 2145.76, 350.00],
    ["TopMetal1", 2145.76, 450.00],
    ["TopMetal1", 2145.76, 550.00],
    ["TopMetal1", 2145.76, 650.00],
    ["TopMetal1", 2145.76, 750.00],
    ["TopMetal1", 2145.76, 850.00],
    ["TopMetal1", 2145.76, 950.00],
    ["TopMetal1", 2145.76, 1050.00],
    ["TopMetal1", 2145.76, 1150.00],
    ["TopMetal1", 2145.76, 1250.00],
    ["TopMetal1", 2145.76, 1350.00],
    ["TopMetal1", 2145.76, 1450.00],
    ["TopMetal1", 2145.76, 1550.00],
    ["TopMetal1", 2221.36, 50.00],
    ["TopMetal1", 2221.36, 150.00],
    ["TopMetal1", 2221.36, 250.00],
    ["TopMetal1", 2221.36, 350.00],
    ["TopMetal1", 2221.36, 450.00],
    ["TopMetal1", 2221.36, 550.00],
    ["TopMetal1", 2221.36, 650.00],
    ["TopMetal1", 2221.36, 750.00],
    ["TopMetal1", 2221.36, 850.00],
    ["TopMetal1", 2221.36, 950.00],
    ["TopMetal1", 2221.36, 1050.00],
    ["TopMetal1", 2221.36, 1150.00],
    ["TopMetal1", 2221.36, 1250.00],
    ["TopMetal1", 2221.36, 1350.00],
    ["TopMetal1", 2221.36, 1450.00],
    ["TopMetal1", 2221.36, 1550.00],
    ["TopMetal1", 2296.96, 50.00],
    ["TopMetal1", 2296.96, 150.00],
    ["TopMetal1", 2296.96, 250.00],
    ["TopMetal1", 2296.96, 350.00],
    ["TopMetal1", 2296.96, 450.00],
    ["TopMetal1", 2296.96, 550.00],
    ["TopMetal1", 2296.96, 650.00],
    ["TopMetal1", 2296.96, 750.00],
    ["TopMetal1", 2296.96, 850.00],
    ["TopMetal1", 2296.96, 950.00],
    ["TopMetal1", 2296.96, 1050.00],
    ["TopMetal1", 2296.96, 1150.00],
    ["TopMetal1", 2296.96, 1250.00],
    ["TopMetal1", 2296.96, 1350.00],
    ["TopMetal1", 2296.96, 1450.00],
    ["TopMetal1", 2296.96, 1550.00]]
sources.VSS = [["TopMetal1", 66.76, 50.00],
    ["TopMetal1", 66.76, 150.00],
    ["TopMetal1", 66.76, 250.00],
    ["TopMetal1", 66.76, 350.00],
    ["TopMetal1", 66.76, 450.00],
    ["TopMetal1", 66.76, 550.00],
    ["TopMetal1", 66.76, 650.00],
    ["TopMetal1", 66.76, 750.00],
    ["TopMetal1", 66.76, 850.00],
    ["TopMetal1", 66.76, 950.00],
    ["TopMetal1", 66.76, 1050.00],
    ["TopMetal1", 66.76, 1150.00],
    ["TopMetal1", 66.76, 1250.00],
    ["TopMetal1", 66.76, 1350.00],
    ["TopMetal1", 66.76, 1450.00],
    ["TopMetal1", 66.76, 1550.00],
    ["TopMetal1", 142.36, 50.00],
    ["TopMetal1", 142.36, 150.00],
    ["TopMetal1", 142.36, 250.00],
    ["TopMetal1", 142.36, 350.00],
    ["TopMetal1", 142.36, 450.00],
    ["TopMetal1", 142.36, 550.00],
    ["TopMetal1", 142.36, 650.00],
    ["TopMetal1", 142.36, 750.00],
    ["TopMetal1", 142.36, 850.00],
    ["TopMetal1", 142.36, 950.00],
    ["TopMetal1", 142.36, 1050.00],
    ["TopMetal1", 142.36, 1150.00],
    ["TopMetal1", 142.36, 1250.00],
    ["TopMetal1", 142.36, 1350.00],
    ["TopMetal1", 142.36, 1450.00],
    ["TopMetal1", 142.36, 1550.00],
    ["TopMetal1", 217.96, 50.00],
    ["TopMetal1", 217.96, 150.00],
    ["TopMetal1", 217.96, 250.00],
    ["TopMetal1", 217.96, 350.00],
    ["TopMetal1", 217.96, 450.00],
    ["TopMetal1", 217.96, 550.00],
    ["TopMetal1", 217.96, 650.00],
    ["TopMetal1", 217.96, 750.00],
    ["TopMetal1", 217.96, 850.00],
    ["TopMetal1", 217.96, 950.00],
    ["TopMetal1", 217.96, 1050.00],
    ["TopMetal1", 217.96, 1150.00],
    ["TopMetal1", 217.96, 1250.00],
    ["TopMetal1", 217.96, 1350.00],
    ["TopMetal1", 217.96, 1450.00],
    ["TopMetal1", 217.96, 1550.00],
    ["TopMetal1", 293.56, 50.00],
    ["TopMetal1", 293.56, 150.00],
    ["TopMetal1", 293.56, 250.00],
    ["TopMetal1", 293.56, 350.00],
    ["TopMetal1", 293.56, 450.00],
    ["TopMetal1", 293.56, 550.00],
    ["TopMetal1", 293.56, 650.00],
    ["TopMetal1", 293.56, 750.00],
    ["TopMetal1", 293.56, 850.00],
    ["TopMetal1", 293.56, 950.00],
    ["TopMetal1", 293.56, 1050.00],
    ["TopMetal1", 293.56, 1150.00],
    ["TopMetal1", 293.56, 1250.00],
    ["TopMetal1", 293.56, 1350.00],
    ["TopMetal1", 293.56, 1450.00],
    ["TopMetal1", 293.56, 1550.00],
    ["TopMetal1", 369.16, 50.00],
    ["TopMetal1", 369.16, 150.00],
    ["TopMetal1", 369.16, 250.00],
    ["TopMetal1", 369.16, 350.00],
    ["TopMetal1", 369.16, 450.00],
    ["TopMetal1", 369.16, 550.00],
    ["TopMetal1", 369.16, 650.00],
    ["TopMetal1", 369.16, 750.00],
    ["TopMetal1", 369.16, 850.00],
    ["TopMetal1", 369.16, 950.00],
    ["TopMetal1", 369.16, 1050.00],
    ["TopMetal1", 369.16, 1150.00],
    ["TopMetal1", 369.16, 1250.00],
    ["TopMetal1", 369.16, 1350.00],
    ["TopMetal1", 369.16, 1450.00],
    ["TopMetal1", 369.16, 1550.00],
    ["TopMetal1", 444.76, 50.00],
    ["TopMetal1", 444.76, 150.00],
    ["TopMetal1", 444.76, 250.00],
    ["TopMetal1", 444.76, 350.00],
    ["TopMetal1", 444.76, 450.00],
    ["TopMetal1", 444.76, 550.00],
    ["TopMetal1", 444.76, 650.00],
    ["TopMetal1", 444.76, 750.00],
    ["TopMetal1", 444.76, 850.00],
    ["TopMetal1", 444.76, 950.00],
    ["TopMetal1", 444.76, 1050.00],
    ["TopMetal1", 444.76, 1150.00],
    ["TopMetal1", 444.76, 1250.00],
    ["TopMetal1", 444.76, 1350.00],
    ["TopMetal1", 444.76, 1450.00],
    ["TopMetal1", 444.76, 1550.00],
    ["TopMetal1", 520.36, 50.00],
    ["TopMetal1", 520.36, 150.00],
    ["TopMetal1", 520.36, 250.00],
    ["TopMetal1", 520.36, 350.00],
    ["TopMetal1", 520.36, 450.00],
    ["TopMetal1", 520.36, 550.00],
    ["TopMetal1", 520.36, 650.00],
    ["TopMetal1", 520.36, 750.00],
    ["TopMetal1", 520.36, 850.00],
    ["TopMetal1", 520.36, 950.00],
    ["TopMetal1", 520.36, 1050.00],
    ["TopMetal1", 520.36, 1150.00],
    ["TopMetal1", 520.36, 1250.00],
    ["TopMetal1", 520.36, 1350.00],
    ["TopMetal1", 520.36, 1450.00],
    ["TopMetal1", 520.36, 1550.00],
    ["TopMetal1", 595.96, 50.00],
    ["TopMetal1", 595.96, 150.00],
    ["TopMetal1", 595.96, 250.00],
    ["TopMetal1", 595.96, 350.00],
    ["TopMetal1", 595.96, 450.00],
    ["TopMetal1", 595.96, 550.00],
    ["TopMetal1", 595.96, 650.00],
    ["TopMetal1", 595.96, 750.00],
    ["TopMetal1", 595.96, 850.00],
    ["TopMetal1", 595.96, 950.00],
    ["TopMetal1", 595.96, 1050.00],
    ["TopMetal1", 595.96, 1150.00],
    ["TopMetal1", 595.96, 1250.00],
    ["TopMetal1", 595.96, 1350.00],
    ["TopMetal1", 595.96, 1450.00],
    ["TopMetal1", 595.96, 1550.00],
    ["TopMetal1", 671.56, 50.00],
    ["TopMetal1", 671.56, 150.00],
    ["TopMetal1", 671.56, 250.00],
    ["TopMetal1", 671.56, 350.00],
    ["TopMetal1", 671.56, 450.00],
    ["TopMetal1", 671.56, 550.00],
    ["TopMetal1", 671.56, 650.00],
    ["TopMetal1", 671.56, 750.00],
    ["TopMetal1", 671.56, 850.00],
    ["TopMetal1", 671.56, 950.00],
    ["TopMetal1", 671.56, 1050.00],
    ["TopMetal1", 671.56, 1150.00],
    ["TopMetal1", 671.56, 1250.00],
    ["TopMetal1", 671.56, 1350.00],
    ["TopMetal1", 671.56, 1450.00],
    ["TopMetal1", 671.56, 1550.00],
    ["TopMetal1", 747.16, 50.00],
    ["TopMetal1", 747.16, 150.00],
    ["TopMetal1", 747.16, 250.00],
    ["TopMetal1", 747.16, 350.00],
    ["TopMetal1", 747.16, 450.00],
    ["TopMetal1", 747.16, 550.00],
    ["TopMetal1", 747.16, 650.00],
    ["TopMetal1", 747.16, 750.00],
    ["TopMetal1", 747.16, 850.00],
    ["TopMetal1", 747.16, 950.00],
    ["TopMetal1", 747.16, 1050.00],
    ["TopMetal1", 747.16, 1150.00],
    ["TopMetal1", 747.16, 1250.00],
    ["TopMetal1", 747.16, 1350.00],
    ["TopMetal1", 747.16, 1450.00],
    ["TopMetal1", 747.16, 1550.00],
    ["TopMetal1", 822.76, 50.00],
    ["TopMetal1", 822.76, 150.00],
    ["TopMetal1", 822.76, 250.00],
    ["TopMetal1", 822.76, 350.00],
    ["TopMetal1", 822.76, 450.00],
    ["TopMetal1", 822.76, 550.00],
    ["TopMetal1", 822.76, 650.00],
    ["TopMetal1", 822.76, 750.00],
    ["TopMetal1", 822.76, 850.00],
    ["TopMetal1", 822.76, 950.00],
    ["TopMetal1", 822.76, 1050.00],
    ["TopMetal1", 822.76, 1150.00],
    ["TopMetal1", 822.76, 1250.00],
    ["TopMetal1", 822.76, 1350.00],
    ["TopMetal1", 822.76, 1450.00],
    ["TopMetal1", 822.76, 1550.00],
    ["TopMetal1", 898.36, 50.00],
    ["TopMetal1", 898.36, 150.00],
    ["TopMetal1", 898.36, 250.00],
    ["TopMetal1", 898.36, 350.00],
    ["TopMetal1", 898.36, 450.00],
    ["TopMetal1", 898.36, 550.00],
    ["TopMetal1", 898.36, 650.00],
    ["TopMetal1", 898.36, 750.00],
    ["TopMetal1", 898.36, 850.00],
    ["TopMetal1", 898.36, 950.00],
    ["TopMetal1", 898.36, 1050.00],
    ["TopMetal1", 898.36, 1150.00],
    ["TopMetal1", 898.36, 1250.00],
    ["TopMetal1", 898.36, 1350.00],
    ["TopMetal1", 898.36, 1450.00],
    ["TopMetal1", 898.36, 1550.00],
    ["TopMetal1", 973.96, 50.00],
    ["TopMetal1", 973.96, 150.00],
    ["TopMetal1", 973.96, 250.00],
    ["TopMetal1", 973.96, 350.00],
    ["TopMetal1", 973.96, 450.00],
    ["TopMetal1", 973.96, 550.00],
    ["TopMetal1", 973.96, 650.00],
    ["TopMetal1", 973.96, 750.00],
    ["TopMetal1", 973.96, 850.00],
    ["TopMetal1", 973.96, 950.00],
    ["TopMetal1", 973.96, 1050.00],
    ["TopMetal1", 973.96, 1150.00],
    ["TopMetal1", 973.96, 1250.00],
    ["TopMetal1", 973.96, 1350.00],
    ["TopMetal1", 973.96, 1450.00],
    ["TopMetal1", 973.96, 1550.00],
    ["TopMetal1", 1049.56, 50.00],
    ["TopMetal1", 1049.56, 150.00],
    ["TopMetal1", 1049.56, 250.00],
    ["TopMetal1", 1049.56, 350.00],
    ["TopMetal1", 1049.56, 450.00],
    ["TopMetal1", 1049.56, 550.00],
    ["TopMetal1", 1049.56, 650.00],
    ["TopMetal1", 1049.56, 750.00],
    ["TopMetal1", 1049.56, 850.00],
    ["TopMetal1", 1049.56, 950.00],
    ["TopMetal1", 1049.56, 1050.00],
    ["TopMetal1", 1049.56, 1150.00],
    ["TopMetal1", 1049.56, 1250.00],
    ["TopMetal1", 1049.56, 1350.00],
    ["TopMetal1", 1049.56, 1450.00],
    ["TopMetal1", 1049.56, 1550.00],
    ["TopMetal1", 1125.16, 50.00],
    ["TopMetal1", 1125.16, 150.00],
    ["TopMetal1", 1125.16, 250.00],
    ["TopMetal1", 1125.16, 350.00],
    ["TopMetal1", 1125.16, 450.00],
    ["TopMetal1", 1125.16, 550.00],
    ["TopMetal1", 1125.16, 650.00],
    ["TopMetal1", 1125.16, 750.00],
    ["TopMetal1", 1125.16, 850.00],
    ["TopMetal1", 1125.16, 950.00],
    ["TopMetal1", 1125.16, 1050.00],
    ["TopMetal1", 1125.16, 1150.00],
    ["TopMetal1", 1125.16, 1250.00],
    ["TopMetal1", 1125.16, 1350.00],
    ["TopMetal1", 1125.16, 1450.00],
    ["TopMetal1", 1125.16, 1550.00],
    ["TopMetal1", 1200.76, 50.00],
    ["TopMetal1", 1200.76, 150.00],
    ["TopMetal1", 1200.76, 250.00],
    ["TopMetal1", 1200.76, 350.00],
    ["TopMetal1", 1200.76, 450.00],
    ["TopMetal1", 1200.76, 550.00],
    ["TopMetal1", 1200.76, 650.00],
    ["TopMetal1", 1200.76, 750.00],
    ["TopMetal1", 1200.76, 850.00],
    ["TopMetal1", 1200.76, 950.00],
    ["TopMetal1", 1200.76, 1050.00],
    ["TopMetal1", 1200.76, 1150.00],
    ["TopMetal1", 1200.76, 1250.00],
    ["TopMetal1", 1200.76, 1350.00],
    ["TopMetal1", 1200.76, 1450.00],
    ["TopMetal1", 1200.76, 1550.00],
    ["TopMetal1", 1276.36, 50.00],
    ["TopMetal1", 1276.36, 150.00],
    ["TopMetal1", 1276.36, 250.00],
    ["TopMetal1", 1276.36, 350.00],
    ["TopMetal1", 1276.36, 450.00],
    ["TopMetal1", 1276.36, 550.00],
    ["TopMetal1", 1276.36, 650.00],
    ["TopMetal1", 1276.36, 750.00],
    ["TopMetal1", 1276.36, 850.00],
    ["TopMetal1", 1276.36, 950.00],
    ["TopMetal1", 1276.36, 1050.00],
    ["TopMetal1", 1276.36, 1150.00],
    ["TopMetal1", 1276.36, 1250.00],
    ["TopMetal1", 1276.36, 1350.00],
    ["TopMetal1", 1276.36, 1450.00],
    ["TopMetal1", 1276.36, 1550.00],
    ["TopMetal1", 1351.96, 50.00],
    ["TopMetal1", 1351.96, 150.00],
    ["TopMetal1", 1351.96, 250.00],
    ["TopMetal1", 1351.96, 350.00],
    ["TopMetal1", 1351.96, 450.00],
    ["TopMetal1", 1351.96, 550.00],
    ["TopMetal1", 1351.96, 650.00],
    ["TopMetal1", 1351.96, 750.00],
    ["TopMetal1", 1351.96, 850.00],
    ["TopMetal1", 1351.96, 950.00],
    ["TopMetal1", 1351.96, 1050.00],
    ["TopMetal1", 1351.96, 1150.00],
    ["TopMetal1", 1351.96, 1250.00],
    ["TopMetal1", 1351.96, 1350.00],
    ["TopMetal1", 1351.96, 1450.00],
    ["TopMetal1", 1351.96, 1550.00],
    ["TopMetal1", 1427.56, 50.00],
    ["TopMetal1", 1427.56, 150.00],
    ["TopMetal1", 1427.56, 250.00],
    ["TopMetal1", 1427.56, 350.00],
    ["TopMetal1", 1427.56, 450.00],
    ["TopMetal1", 1427.56, 550.00],
    ["TopMetal1", 1427.56, 650.00],
    ["TopMetal1", 1427.56, 750.00],
    ["TopMetal1", 1427.56, 850.00],
    ["TopMetal1", 1427.56, 950.00],
    ["TopMetal1", 1427.56, 1050.00],
    ["TopMetal1", 1427.56, 1150.00],
    ["TopMetal1", 1427.56, 1250.00],
    ["TopMetal1", 1427.56, 1350.00],
    ["TopMetal1", 1427.56, 1450.00],
    ["TopMetal1", 1427.56, 1550.00],
    ["TopMetal1", 1503.16, 50.00],
    ["TopMetal1", 1503.16, 150.00],
    ["TopMetal1", 1503.16, 250.00],
    ["TopMetal1", 1503.16, 350.00],
    ["TopMetal1", 1503.16, 450.00],
    ["TopMetal1", 1503.16, 550.00],
    ["TopMetal1", 1503.16, 650.00],
    ["TopMetal1", 1503.16, 750.00],
    ["TopMetal1", 1503.16, 850.00],
    ["TopMetal1", 1503.16, 950.00],
    ["TopMetal1", 1503.16, 1050.00],
    ["TopMetal1", 1503.16, 1150.00],
    ["TopMetal1", 1503.16, 1250.00],
    ["TopMetal1", 1503.16, 1350.00],
    ["TopMetal1", 1503.16, 1450.00],
    ["TopMetal1", 1503.16, 1550.00],
    ["TopMetal1", 1578.76, 50.00],
    ["TopMetal1", 1578.76, 150.00],
    ["TopMetal1", 1578.76, 250.00],
    ["TopMetal1", 1578.76, 350.00],
    ["TopMetal1", 1578.76, 450.00],
    ["TopMetal1", 1578.76, 550.00],
    ["TopMetal1", 1578.76, 650.00],
    ["TopMetal1", 1578.76, 750.00],
    ["TopMetal1", 1578.76, 850.00],
    ["TopMetal1", 1578.76, 950.00],
    ["TopMetal1", 1578.76, 1050.00],
    ["TopMetal1", 1578.76, 1150.00],
    ["TopMetal1", 1578.76, 1250.00],
    ["TopMetal1", 1578.76, 1350.00],
    ["TopMetal1", 1578.76, 1450.00],
    ["TopMetal1", 1578.76, 1550.00],
    ["TopMetal1", 1654.36, 50.00],
    ["TopMetal1", 1654.36, 150.00],
    ["TopMetal1", 1654.36, 250.00],
    ["TopMetal1", 1654.36, 350.00],
    ["TopMetal1", 1654.36, 450.00],
    ["TopMetal1", 1654.36, 550.00],
    ["TopMetal1", 1654.36, 650.00],
    ["TopMetal1", 1654.36, 750.00],
    ["TopMetal1", 1654.36, 850.00],
    ["TopMetal1", 1654.36, 950.00],
    ["TopMetal1", 1654.36, 1050.00],
    ["TopMetal1", 1654.36, 1150.00],
    ["TopMetal1", 1654.36, 1250.00],
    ["TopMetal1", 1654.36, 1350.00],
    ["TopMetal1", 1654.36, 1450.00],
    ["TopMetal1", 1654.36, 1550.00],
    ["TopMetal1", 1729.96, 50.00],
    ["TopMetal1", 1729.96, 150.00],
    ["TopMetal1", 1729.96, 250.00],
    ["TopMetal1", 1729.96, 350.00],
    ["TopMetal1", 1729.96, 450.00],
    ["TopMetal1", 1729.96, 550.00],
    ["TopMetal1", 1729.96, 650.00],
    ["TopMetal1", 1729.96, 750.00],
    ["TopMetal1", 1729.96, 850.00],
    ["TopMetal1", 1729.96, 950.00],
    ["TopMetal1", 1729.96, 1050.00],
    ["TopMetal1", 1729.96, 1150.00],
    ["TopMetal1", 1729.96, 1250.00],
    ["TopMetal1", 1729.96, 1350.00],
    ["TopMetal1", 1729.96, 1450.00],
    ["TopMetal1", 1729.96, 1550.00],
    ["TopMetal1", 1805.56, 50.00],
    ["TopMetal1", 1805.56, 150.00],
    ["TopMetal1", 1805.56, 250.00],
    ["TopMetal1", 1805.56, 350.00],
    ["TopMetal1", 1805.56, 450.00],
    ["TopMetal1", 1805.56, 550.00],
    ["TopMetal1", 1805.56, 650.00],
    ["TopMetal1", 1805.56, 750.00],
    ["TopMetal1", 1805.56, 850.00],
    ["TopMetal1", 1805.56, 950.00],
    ["TopMetal1", 1805.56, 1050.00],
    ["TopMetal1", 1805.56, 1150.00],
    ["TopMetal1", 1805.56, 1250.00],
    ["TopMetal1", 1805.56, 1350.00],
    ["TopMetal1", 1805.56, 1450.00],
    ["TopMetal1", 1805.56, 1550.00],
    ["TopMetal1", 1881.16, 50.00],
    ["TopMetal1", 1881.16, 150.00],
    ["TopMetal1", 1881.16, 250.00],
    ["TopMetal1", 1881.16, 350.00],
    ["TopMetal1", 1881.16, 450.00],
    ["TopMetal1", 1881.16, 550.00],
    ["TopMetal1", 1881.16, 650.00],
    ["TopMetal1", 1881.16, 750.00],
    ["TopMetal1", 1881.16, 850.00],
    ["TopMetal1", 1881.16, 950.00],
    ["TopMetal1", 1881.16, 1050.00],
    ["TopMetal1", 1881.16, 1150.00],
    ["TopMetal1", 1881.16, 1250.00],
    ["TopMetal1", 1881.16, 1350.00],
    ["TopMetal1", 1881.16, 1450.00],
    ["TopMetal1", 1881.16, 1550.00],
    ["TopMetal1", 1956.76, 50.00],
    ["TopMetal1", 1956.76, 150.00],
    ["TopMetal1", 1956.76, 250.00],
    ["TopMetal1", 1956.76, 350.00],
    ["TopMetal1", 1956.76, 450.00],
    ["TopMetal1", 1956.76, 550.00],
    ["TopMetal1", 1956.76, 650.00],
    ["TopMetal1", 1956.76, 750.00],
    ["TopMetal1", 1956.76, 850.00],
    ["TopMetal1", 1956.76, 950.00],
    ["TopMetal1", 1956.76, 1050.00],
    ["TopMetal1", 1956.76, 1150.00],
    ["TopMetal1", 1956.76, 1250.00],
    ["TopMetal1", 1956.76, 1350.00],
    ["TopMetal1", 1956.76, 1450.00],
    ["TopMetal1", 1956.76, 1550.00],
    ["TopMetal1", 2032.36, 50.00],
    ["TopMetal1", 2032.36, 150.00],
    ["TopMetal1", 2032.36, 250.00],
    ["TopMetal1", 2032.36, 350.00],
    ["TopMetal1", 2032.36, 450.00],
    ["TopMetal1", 2032.36, 550.00],
    ["TopMetal1", 2032.36, 650.00],
    ["TopMetal1", 2032.36, 750.00],
    ["TopMetal1", 2032.36, 850.00],
    ["TopMetal1", 2032.36, 950.00],
    ["TopMetal1", 2032.36, 1050.00],
    ["TopMetal1", 2032.36, 1150.00],
    ["TopMetal1", 2032.36, 1250.00],
    ["TopMetal1", 2032.36, 1350.00],
    ["TopMetal1", 2032.36, 1450.00],
    ["TopMetal1", 2032.36, 1550.00],
    ["TopMetal1", 2107.96, 50.00],
    ["TopMetal1", 2107.96, 150.00],
    ["TopMetal1", 2107.96, 250.00],
    ["TopMetal1", 2107.96, 350.00],
    ["TopMetal1", 2107.96, 450.00],
    ["TopMetal1", 2107.96, 550.00],
    ["TopMetal1", 2107.96, 650.00],
    ["TopMetal1", 2107.96, 750.00],
    ["TopMetal1", 2107.96, 850.00],
    ["TopMetal1", 2107.96, 950.00],
    ["TopMetal1", 2107.96, 1050.00],
    ["TopMetal1", 2107.96, 1150.00],
    ["TopMetal1", 2107.96, 1250.00],
    ["TopMetal1", 2107.96, 1350.00],
    ["TopMetal1", 2107.96, 1450.00],
    ["TopMetal1", 2107.96, 1550.00],
    ["TopMetal1", 2183.56, 50.00],
    ["TopMetal1", 2183.56, 150.00],
    ["TopMetal1", 2183.56, 250.00],
    ["TopMetal1", 2183.56, 350.00],
    ["TopMetal1", 2183.56, 450.00],
    ["TopMetal1", 2183.56, 550.00],
    ["TopMetal1", 2183.56, 650.00],
    ["TopMetal1", 2183.56, 750.00],
    ["TopMetal1", 2183.56, 850.00],
    ["TopMetal1", 2183.56, 950.00],
    ["TopMetal1", 2183.56, 1050.00],
    ["TopMetal1", 2183.56, 1150.00],
    ["TopMetal1", 2183.56, 1250.00],
    ["TopMetal1", 2183.56, 1350.00],
    ["TopMetal1", 2183.56, 1450.00],
    ["TopMetal1", 2183.56, 1550.00],
    ["TopMetal1", 2259.16, 50.00],
    ["TopMetal1", 2259.16, 150.00],
    ["TopMetal1", 2259.16, 250.00],
    ["TopMetal1", 2259.16, 350.00],
    ["TopMetal1", 2259.16, 450.00],
    ["TopMetal1", 2259.16, 550.00],
    ["TopMetal1", 2259.16, 650.00],
    ["TopMetal1", 2259.16, 750.00],
    ["TopMetal1", 2259.16, 850.00],
    ["TopMetal1", 2259.16, 950.00],
    ["TopMetal1", 2259.16, 1050.00],
    ["TopMetal1", 2259.16, 1150.00],
    ["TopMetal1", 2259.16, 1250.00],
    ["TopMetal1", 2259.16, 1350.00],
    ["TopMetal1", 2259.16, 1450.00],
    ["TopMetal1", 2259.16, 1550.00],
    ["TopMetal1", 2334.76, 50.00],
    ["TopMetal1", 2334.76, 150.00],
    ["TopMetal1", 2334.76, 250.00],
    ["TopMetal1", 2334.76, 350.00],
    ["TopMetal1", 2334.76, 450.00],
    ["TopMetal1", 2334.76, 550.00],
    ["TopMetal1", 2334.76, 650.00],
    ["TopMetal1", 2334.76, 750.00],
    ["TopMetal1", 2334.76, 850.00],
    ["TopMetal1", 2334.76, 950.00],
    ["TopMetal1", 2334.76, 1050.00],
    ["TopMetal1", 2334.76, 1150.00],
    ["TopMetal1", 2334.76, 1250.00],
    ["TopMetal1", 2334.76, 1350.00],
    ["TopMetal1", 2334.76, 1450.00],
    ["TopMetal1", 2334.76, 1550.00]]
