# =============================================================================
# liberty_list.tcl : Liberty files of one corner from the library list
# =============================================================================
#
# Usage: tclsh scripts/liberty_list.tcl LIBRARIES_TCL CORNER

lassign $argv libraries corner
source $libraries
puts [dict get $liberty $corner]
