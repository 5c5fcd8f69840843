# =============================================================================
# changed_paths.tcl : slack of the paths that the release 1.3 change touches
# =============================================================================

# Usage, in the layout tool: FLOW_DIR=F MODE=func CORNER=slow SPEF=F.spef
# LABEL=base OUT=FILE changed_paths.tcl appends one row a path group and check

source flow/common.tcl
source scripts/signoff_timing.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
open_signoff_timing changed_paths $corner $::env(SPEF) $mode_sdc($mode)

# The flag and the step register's input, and the two nets that gained a gate
set step_pin [get_pins -of_objects [get_cells {u_apb.detect_step*}] -filter "direction == input && name == D"]
set last_pin [get_pins -of_objects [get_cells {u_integ.e16_last*}] -filter "direction == output"]
if {[llength $step_pin] != 1 || [llength $last_pin] != 1} {
    error "changed_paths: the step register's D or e16_last's Q is not one pin"
}
set groups [list \
    flag     [list -to [get_ports {vid_out_data[8]}]] \
    last     [list -to [get_ports vid_out_last]] \
    header   [list -to [get_ports vid_out_header]] \
    step     [list -to $step_pin] \
    e16_last [list -through $last_pin]]

set channel [open $::env(OUT) a]
foreach {name arguments} $groups {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            error "changed_paths: no $check path for $name"
        }
        set path [lindex $paths 0]
        puts $channel [format "%-5s %-7s %-5s %-8s %-5s %8.3f  %s" $::env(LABEL) $mode $corner $name $check \
            [expr {[$path slack] * 1e9}] [get_full_name [$path endpoint]]]
    }
}
close $channel
