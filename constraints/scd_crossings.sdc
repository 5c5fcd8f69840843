# =============================================================================
# scd_crossings.sdc : bounds on the crossings between clk and pclk
# =============================================================================

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------

# Control bits reach clk through scd_sync and the shadow registers are held
# stable under the synchronized copy_req, so one clk period bounds each crossing
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers settle these crossings, so they have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge, reset state and status reach pclk through scd_sync, and the
# reject bit and counter snapshots are held under the synchronized copy_ack
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizers settle these crossings, so they have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
