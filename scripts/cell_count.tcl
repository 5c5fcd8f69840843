# =============================================================================
# cell_count.tcl : logic cells of a netlist, buffers and ties aside
# =============================================================================
#
# Usage: tclsh scripts/cell_count.tcl NETLIST TOP

lassign $argv netlist top
set channel [open $netlist r]
set text [read $channel]
close $channel

if {![regexp "module $top\[ (\]" $text]} {
    puts stderr "cell_count: no module $top in $netlist"
    exit 1
}

set counts [dict create]
foreach {match cell} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $text] {
    dict incr counts $cell
}

set total 0
set buffers 0
set ties 0
set macros 0
dict for {cell count} $counts {
    incr total $count
    switch -glob $cell {
        sg13g2_buf_*  { incr buffers $count }
        sg13g2_tie*   { incr ties $count }
        RM_IHPSG13_*  { incr macros $count }
    }
}
if {$total == 0} {
    puts stderr "cell_count: no cells found in $netlist"
    exit 1
}
set logic [expr {$total - $buffers - $ties - $macros}]
puts [format "cells %d: logic %d, buffers %d, ties %d, macros %d" $total $logic $buffers $ties $macros]
