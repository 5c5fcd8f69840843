# =============================================================================
# scd_func.sdc : functional mode, clk at the grade's period, pclk 50 MHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The grade file read first gives clk's period
create_clock -name clk  -period $clk_func_period [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan is off in functional mode: scan_en and test_mode are tied low
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates, ports, resets and crossings
# -----------------------------------------------------------------------------

array set domain_clock {clk clk pclk pclk}
source [file join [file dirname [info script]] scd_shared.sdc]
source [file join [file dirname [info script]] scd_crossings.sdc]
