# =============================================================================
# synth.tcl : gatesyn synthesis of scd_top
# =============================================================================
#
# Usage: gatesyn tools/synth.tcl libraries TCL files LIST top NAME stat N sdc "SDC ..." out DIR

array set option $argv
foreach key {libraries files top stat sdc out} {
    if {![info exists option($key)]} { error "synth.tcl: missing option $key" }
}

source $option(libraries)
set out $option(out)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first Liberty file sets the units, so the cells come before the macros
foreach lib [dict get $liberty slow] {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Scan flops are swapped in after the floorplan; clock gates come only from
# the RTL's own wrapper, since no clock gating is inferred
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_dlygate*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# -----------------------------------------------------------------------------
# Design rules and register policy
# -----------------------------------------------------------------------------

set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

set channel [open $option(files) r]
set sources [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

read_rtl -top $option(top) -parameter STAT_COUNT=$option(stat) {*}$sources
link_design $option(top)

# The grade file sets clk's period for the flow constraints. gatesyn keeps no
# variable from one read_sdc to the next, so one file sources both, and
# since a line that it can't run is only a warning, the clock is checked.
set channel [open $out/constraints.sdc w]
foreach sdc $option(sdc) {
    puts $channel "source [file normalize $sdc]"
}
puts $channel {puts "synth.tcl: clk at $clk_func_period ns"}
close $channel
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file dirname [lindex $option(sdc) end]]] $out/constraints.sdc
if {[llength [get_clocks -quiet clk]] != 1} {
    error "synth.tcl: the constraints $option(sdc) gave no clock clk"
}

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------

synthesize -stages $out/stages -removed $out/removed.txt
write_netlist $out/$option(top).v
report_results
report_cell_usage -flat
write_cell_counts -netlist $out/$option(top).v -top $option(top) -macro_lib [lindex [dict get $liberty slow] end] $out/cell_counts.txt
report_checks -path_count 5
report_wns
report_tns
