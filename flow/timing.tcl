# =============================================================================
# timing.tcl : setup and hold repair on the built clock trees
# =============================================================================

source flow/common.tcl

open_stage 7_cts {slow fast}

# Port budgets now count from the registers' mean arrival on the tree
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Electrical limits and setup
# -----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

repair_hold

# -----------------------------------------------------------------------------
# Legalize
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $flow_dir/8_timing_placement.rpt
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set reports $flow_dir/reports
file mkdir $reports

write_summary $reports/8_timing_summary.txt

# Hold at every SRAM data, address and control input, both corners
set macro_inputs [get_pins -of_objects [get_cells -hier -filter "ref_name == $macro_cell"] \
    -filter "direction == input && name !~ *_CLK"]
set table [open $reports/8_timing_macro_hold.txt w]
puts $table [format "%-40s %10s %10s" pin slow fast]
set worst [dict create slow 1e9 fast 1e9]
set slacks [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -corner $corner -path_delay min -to $macro_inputs \
            -group_path_count [llength $macro_inputs] -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        dict set slacks $pin $corner $slack
        if {$slack < [dict get $worst $corner]} {
            dict set worst $corner $slack
        }
    }
}
foreach pin [lsort -dictionary [lmap pin $macro_inputs { get_full_name $pin }]] {
    set row [expr {[dict exists $slacks $pin] ? [dict get $slacks $pin] : {}}]
    set slow [expr {[dict exists $row slow] ? [format %.3f [dict get $row slow]] : "untimed"}]
    set fast [expr {[dict exists $row fast] ? [format %.3f [dict get $row fast]] : "untimed"}]
    puts $table [format "%-40s %10s %10s" $pin $slow $fast]
}
close $table
puts [format "timing: hold on %d of %d macro inputs, worst %.3f ns slow and %.3f ns fast" \
    [dict size $slacks] [llength $macro_inputs] [dict get $worst slow] [dict get $worst fast]]

report_design_area
save_stage 8_timing
