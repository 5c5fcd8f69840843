# =============================================================================
# readback_report.tcl : findings and verdict of a read-back check
# =============================================================================

set lines {}
set failures {}

proc note {text} {
    lappend ::lines $text
}

proc fail {text} {
    lappend ::failures $text
    lappend ::lines "FAIL $text"
}

# Writes REPORT under its title, with the verdict as its last line, and
# leaves the layout tool with exit 1 on a failure
proc finish_report {title name} {
    set verdict [expr {[llength $::failures] == 0 ? "PASS" : "FAIL"}]
    note "$name: $verdict, [llength $::failures] faults"
    set channel [open $::env(REPORT) w]
    puts $channel $title
    puts $channel ""
    puts $channel [join $::lines "\n"]
    close $channel
    puts [lindex $::lines end]
    if {$verdict ne "PASS"} {
        exit 1
    }
}
