# =============================================================================
# domain_hold.tcl : same-edge hold between clk and pclk in capture
# =============================================================================

# Usage, in the layout tool: CORNER=fast SPEF=F.spef OUT=FILE [MIN_NS=0.128]
# domain_hold.tcl
# Appends one row for each direction: the worst hold path from one domain's
# registers to the other's on the test clock, and the register count of each
# domain. A direction that no path joins stops the report, and with MIN_NS
# so does a worst hold below it.

source flow/common.tcl

source scripts/signoff_timing.tcl
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
open_signoff_timing domain_hold $corner $spef $mode_sdc(capture)

set domain(clk) [clocked_cells clk]
set domain(pclk) [clocked_cells pclk]

# -----------------------------------------------------------------------------
# Worst hold path each way
# -----------------------------------------------------------------------------

set minimum [expr {[info exists ::env(MIN_NS)] && $::env(MIN_NS) ne "" ? $::env(MIN_NS) : ""}]
set short {}
set out [open $::env(OUT) a]
foreach {from to} {pclk clk clk pclk} {
    set paths [find_timing_paths -from [get_cells $domain($from)] -to [get_cells $domain($to)] \
        -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "domain_hold: no path from $from to $to registers"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set verdict ""
    if {$minimum ne ""} {
        set verdict [expr {$slack < $minimum ? " FAIL" : " ok"}]
        if {$slack < $minimum} {
            lappend short "$from to $to"
        }
    }
    puts $out [format "%-8s %-4s to %-4s %5d to %5d registers, worst hold %7.3f ns at %s%s" $corner $from $to \
        [llength $domain($from)] [llength $domain($to)] $slack \
        [get_full_name [get_property $path endpoint]] $verdict]
}
close $out
if {[llength $short]} {
    error [format "domain_hold: FAIL at %s, %s below %.3f ns" $corner [join $short " and "] $minimum]
}
puts "domain_hold: $corner done"
