# =============================================================================
# scd_flow.sdc : layout constraints with the test controls free
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 8.695 [get_ports clk]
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

# scan_en and test_mode stay free here, so that placement and repair see the
# shift paths at the functional period. The minimum of 0 ns is the early end
# of the capture window, so hold repair builds the scan_en tree for capture.
# The mode files fix test_mode, and scan_en in func and shift, by case analysis.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -max 4.0 $test_controls
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $test_controls
set_input_delay {*}[at_mean_arrival pclk] -max 4.0 -add_delay $test_controls
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 -add_delay $test_controls

# scan_en also opens the gate in front of each scan output, added with the
# chains. It changes only in test, where capture times this path at the test
# period, so the functional period does not apply to it.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
