# =============================================================================
# report.tcl : placed timing in mode func at the slow corner
# =============================================================================

source flow/common.tcl

set stage $::env(STAGE)
open_stage $stage {slow fast}
read_constraints $mode_sdc(func)
estimate_parasitics -placement

set reports $flow_dir/reports
file mkdir $reports
set format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set summary [open $reports/${stage}_summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup wns %8.3f tns %10.3f hold wns %8.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
close $summary

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# Worst paths of each group
report_checks -corner slow -path_delay max -group_path_count 5 {*}$format \
    > $reports/${stage}_setup_slow.rpt

# Read cycle E2 to E3: macro clock to DOUT, bank select, read register
report_checks -corner slow -path_delay max -through [get_pins *u_macro/A_DOUT*] \
    -group_path_count 10 {*}$format > $reports/${stage}_read_cycle.rpt

# Integrator rank stages E11 to E13
report_checks -corner slow -path_delay max -to [get_cells u_integ.*] \
    -group_path_count 10 -endpoint_path_count 1 {*}$format > $reports/${stage}_integrator.rpt

# Endpoints by slack, for the stage table
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end > $reports/${stage}_endpoints.rpt

check_setup -verbose > $reports/${stage}_check_setup.rpt

puts [read [open $reports/${stage}_summary.txt]]
