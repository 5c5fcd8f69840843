# =============================================================================
# pin_cap.tcl : load of each clock pin at one corner
# =============================================================================

# Usage, in the layout tool: CORNER=fast SPEF=F.spef LIMIT_FF=20 OUT=FILE
# pin_cap.tcl appends one row a clock port and stops on a load over the limit

source flow/common.tcl
source scripts/signoff_timing.tcl

set corner $::env(CORNER)
set limit $::env(LIMIT_FF)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
open_signoff_timing pin_cap $corner $spef $mode_sdc(func)

# -----------------------------------------------------------------------------
# Wire and pin capacitance of each clock port's net
# -----------------------------------------------------------------------------

# report_net gives the pin, wire and total capacitance in pF, each as a
# minimum and a maximum; a line that does not read so stops the report
proc net_loads {net} {
    with_output_to_variable text [list report_net -digits 5 $net]
    set loads {}
    foreach kind {Pin Wire Total} {
        if {![regexp "$kind capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?\n" $text -> low high]} {
            error "pin_cap: no $kind capacitance for $net in\n$text"
        }
        if {$high eq ""} {
            set high $low
        }
        lappend loads [expr {1000.0 * max($low, $high)}]
    }
    return $loads
}

set out [open $::env(OUT) a]
set over {}
foreach port $clock_ports {
    set net [get_full_name [get_nets -of_objects [get_ports $port]]]
    lassign [net_loads $net] pins wire total
    set loads [lmap pin [get_pins -of_objects [get_nets $net]] { get_full_name $pin }]
    puts $out [format "%-7s %-5s pins %6.2f fF  wire %6.2f fF  total %6.2f fF  limit %5.1f fF  loads %s" \
        $corner $port $pins $wire $total $limit [join $loads { }]]
    if {$total > $limit} {
        lappend over [format "%s %.2f fF" $port $total]
    }
}
close $out

if {[llength $over]} {
    error "pin_cap: FAIL at $corner, over $limit fF: [join $over {, }]"
}
puts "pin_cap: $corner done"
