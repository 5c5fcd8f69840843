# =============================================================================
# read_clock.tcl : each read clock gate's branch and its macros' leads
# =============================================================================

# Usage, in the layout tool: STAGE=final SPEF=F.spef OUT=FILE [LEAD_MIN=ns]
# read_clock.tcl, or STAGE=7_cts without SPEF for a stage on estimates.
# Slow corner, mode func for the final layout and the flow's constraints for
# a stage. With LEAD_MIN, a lead below it, the registers early and the macro
# late, stops the report.

source flow/common.tcl
source scripts/signoff_timing.tcl

set stage $::env(STAGE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$stage eq "final"} {
    open_signoff_timing read_clock slow $spef $mode_sdc(func)
    set parasitics "sign-off's, $spef"
} else {
    set parasitics [open_stage_timing read_clock $stage slow $flow_sdc]
}

# -----------------------------------------------------------------------------
# Read registers by clock gate
# -----------------------------------------------------------------------------

# The registers that capture each macro's read data, grouped by the clock
# gate ahead of their clock pins
set gates [dict create]
foreach macro [lsort -dictionary [lmap cell [get_cells -hier -filter "ref_name == $macro_cell"] { get_full_name $cell }]] {
    set clock_pin [get_pins $macro/A_CLK]
    set paths [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "read_clock: no read path from $macro/A_CLK"
    }
    foreach path $paths {
        set register_pin [get_property $path endpoint_clock_pin]
        set gate [clock_gate_of [get_full_name $register_pin]]
        if {$gate eq ""} {
            error "read_clock: no clock gate ahead of [get_full_name $register_pin]"
        }
        dict set gates $gate registers [get_full_name $register_pin] 1
        dict set gates $gate macros $macro 1
    }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set lead_min [expr {[info exists ::env(LEAD_MIN)] && $::env(LEAD_MIN) ne "" ? $::env(LEAD_MIN) : ""}]
set short {}
set out [open $::env(OUT) w]
puts $out "read clock gates of $flow_dir/$stage.odb, corner slow, parasitics $parasitics"
puts $out "arrivals late; branch: the registers' latest arrival less the gate's clock input; lead: the registers'\
    arrival less the macro's A_CLK, registers early (and late); copy: the worst setup of paths from the registers\n"
set format "%-38s %4s %7s %7s %7s %7s  %-14s %7s %7s %7s %7s"
puts $out [format $format gate regs "gate" "regs" "regs" branch macro A_CLK lead "lead" copy]
puts $out [format $format "" "" "ns" "first" "last" ns "" ns ns late ns]
dict for {gate facts} $gates {
    set pins [get_pins [dict keys [dict get $facts registers]]]
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set gate_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    set first [tcl::mathfunc::min {*}$late]
    set last [tcl::mathfunc::max {*}$late]
    set copies [find_timing_paths -from $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set copy [expr {[llength $copies] ? [format %.3f [get_property [lindex $copies 0] slack]] : "-"}]
    set row_gate $gate
    foreach macro [dict keys [dict get $facts macros]] {
        set launch [get_property [get_pins $macro/A_CLK] arrival_max_rise]
        set lead [expr {[tcl::mathfunc::min {*}$early] - $launch}]
        set lead_late [expr {$first - $launch}]
        if {$lead_min ne "" && $lead < $lead_min} {
            lappend short $macro
        }
        puts $out [format $format $row_gate [llength $pins] [format %.3f $gate_arrival] [format %.3f $first] \
            [format %.3f $last] [format %.3f [expr {$last - $gate_arrival}]] [regsub {\.u_macro$} $macro {}] \
            [format %.3f $launch] [format %.3f $lead] [format %.3f $lead_late] $copy]
        set row_gate ""
    }
}
close $out
if {[llength $short]} {
    error [format "read_clock: FAIL, %s lead below %.3f ns" [join $short {, }] $lead_min]
}
puts "read_clock: [dict size $gates] gates"
