# =============================================================================
# scd_flow.sdc : layout constraints with the test controls free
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
# Derates, ports, resets and crossings
# -----------------------------------------------------------------------------

array set domain_clock {clk clk pclk pclk}
source [file join [file dirname [info script]] scd_shared.sdc]
source [file join [file dirname [info script]] scd_crossings.sdc]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# test_mode is set before a test and held through it, and every mode fixes
# it by case analysis, so it has no input delay and no path starts at it.
# With the functional period from clk's mean arrival it made repair build a
# tree of large buffers to every reset pin. It stays free, so that the reset
# bypass behind it is timed from rst_n and presetn, as mode shift times it.

# scan_en stays free here, so that placement and repair see the shift paths.
# It changes only in capture, up to 10 ns after an edge of the 40 ns test
# clock, so its maximum is taken at the edge itself: a tree that meets the
# functional period from there still meets capture's window. The minimum of
# 0 ns is the early end of that window, so hold repair builds the tree for
# capture.
set scan_enable [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0.0 $scan_enable
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $scan_enable
set_input_delay {*}[at_mean_arrival pclk] -max 0.0 -add_delay $scan_enable
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 -add_delay $scan_enable

# scan_en also opens the gate in front of each scan output, added with the
# chains. It changes only in test, where capture times this path at the test
# period, so the functional period does not apply to it.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
