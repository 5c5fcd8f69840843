# =============================================================================
# eco_moved_cell.tcl : an edit that moves one cell a site
# =============================================================================

source eco/common.tcl

open_stage final {slow}
set placement_before [placement_record]

set inst [lindex [[ord::get_db_block] getInsts] 0]
$inst setDoNotTouch 0
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
puts "eco_moved_cell: [$inst getName] moved from ($x, $y) by 480 database units"

check_placement $placement_before
