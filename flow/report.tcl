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
report_checks -corner slow -path_delay max -to [get_pins {u_integ.e11_*/D u_integ.e12_*/D u_integ.e13_*/D}] \
    -group_path_count 10 -endpoint_path_count 1 {*}$format > $reports/${stage}_integrator.rpt

# -----------------------------------------------------------------------------
# Stage table: worst setup slack into the registers of each unit and edge
# -----------------------------------------------------------------------------

set groups [dict create]
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![string match */D $name]} {
        continue
    }
    if {[regexp {^(u_[a-z]+)\.(e[0-9]+|u_chan[_a-z0-9]*|act|stg|u_[a-z_]+)} $name -> unit group]} {
        dict lappend groups "$unit $group" $pin
    }
}

set table [open $reports/${stage}_stages.txt w]
puts $table [format "%-28s %6s %8s %6s  %s" group pins slack depth startpoint]
foreach key [lsort -dictionary [dict keys $groups]] {
    set path [lindex [find_timing_paths -corner slow -path_delay max -group_path_count 1 \
        -to [dict get $groups $key]] 0]
    if {$path eq ""} {
        puts $table [format "%-28s %6d %8s" $key [llength [dict get $groups $key]] untimed]
        continue
    }
    set depth 0
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] eq "output" && ![get_property $point_pin is_register_clock] && ![get_property $point_pin is_port]} {
            incr depth
        }
    }
    puts $table [format "%-28s %6d %8.3f %6d  %s" $key [llength [dict get $groups $key]] \
        [get_property $path slack] $depth [get_full_name [get_property $path startpoint]]]
}
close $table

# Endpoints by slack, for the stage table
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end > $reports/${stage}_endpoints.rpt

check_setup -verbose > $reports/${stage}_check_setup.rpt

puts [read [open $reports/${stage}_summary.txt]]
