# =============================================================================
# scd_shift.sdc : scan shift mode, both clocks at 25 MHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift holds scan_en high, so every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizers during test
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates, ports, resets and crossings
# -----------------------------------------------------------------------------

array set domain_clock {clk clk pclk pclk}
source [file join [file dirname [info script]] scd_shared.sdc]
source [file join [file dirname [info script]] scd_crossings.sdc]
