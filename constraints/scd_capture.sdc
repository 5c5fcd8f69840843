# =============================================================================
# scd_capture.sdc : scan capture mode on the tester's one 25 MHz clock
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# The tester drives clk and pclk from one timebase in capture, so a single
# clock on both ports times every path, the inter-domain paths included
create_clock -name tclk -period 40.0 [get_ports {clk pclk}]

# pclk's setup uncertainty, the larger of the two domains
set_clock_uncertainty -setup 0.60 [get_clocks tclk]
set_clock_uncertainty -hold  0.05 [get_clocks tclk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# test_mode is set before the test and stays high, bypassing the reset
# synchronizers
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive through shift and capture. With the
# synchronizers bypassed, a release in a capture cycle would reach the
# registers and the other domain's synchronizers in one pulse.
set_case_analysis 1 [get_ports {rst_n presetn}]

# -----------------------------------------------------------------------------
# Derates, ports and resets
# -----------------------------------------------------------------------------

# Both domains' port budgets count from tclk's mean register arrival
array set domain_clock {clk tclk pclk tclk}
source [file join [file dirname [info script]] scd_shared.sdc]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# The tester changes scan_en 0 to 10 ns after a test-clock edge. It reaches
# the flops of both domains, the clock gates' test enables and the scan-out
# gates.
set scan_enable [get_ports scan_en]
set_input_delay {*}[at_mean_arrival tclk] -max 10.0 $scan_enable
set_input_delay {*}[at_mean_arrival tclk] -min 0.0 $scan_enable
