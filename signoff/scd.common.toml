# =============================================================================
# scd.common.toml : sign-off settings shared by the scd levels
# =============================================================================

# A second build folder is judged with -D build=FOLDER
[vars]
build = "build"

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

# Each grade's file names the modes and their constraints. Test capture: the
# specification's limits name func and shift only, so the capture clock and
# budgets are given here. The tester drives both clock ports from one 25 MHz
# timebase, and tclk takes pclk's setup uncertainty.
[[timing.clock]]
name = "tclk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# -----------------------------------------------------------------------------
# Ports beyond the specification's interfaces
# -----------------------------------------------------------------------------

# The interfaces keep their shift budgets in capture
[[timing.port]]
name = "vid_in_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hist_in_*"
modes = ["capture"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hist_out_*"
modes = ["capture"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vid_out_*"
modes = ["capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan_en changes 0 to 10 ns after a test-clock edge in capture
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

# Scan chains shift at 25 MHz; the budget also holds the chain ends in func
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift", "capture"]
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

# In shift and capture test_mode bypasses the reset synchronizers, and both
# resets stay inactive through the test
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses scd_reset_sync during test; the tester holds rst_n and presetn high through shift and capture"
