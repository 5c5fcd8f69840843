# =============================================================================
# gap_density.tcl : cell density in each macro-row gap against its limit
# =============================================================================

# Usage, in the layout tool: DESIGN=F.odb|F.def OUT=FILE gap_density.tcl.
# The blockages with a density limit that touch one another make one gap;
# the cells' area inside it over its rows' area must stay within the limit.

source flow/common.tcl
source scripts/check_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc overlap {box x0 y0 x1 y1} {
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set pieces {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    }
}
if {[llength $pieces] == 0} {
    error "gap_density: no blockage with a density limit in $::env(DESIGN)"
}

# Pieces that touch join one gap, whose limit is the tightest of its pieces
proc touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
set gaps {}
foreach piece $pieces {
    set joined [list $piece]
    set rest {}
    foreach gap $gaps {
        set near 0
        foreach other $gap {
            if {[touch $piece $other]} {
                set near 1
                break
            }
        }
        if {$near} {
            set joined [concat $joined $gap]
        } else {
            lappend rest $gap
        }
    }
    set gaps [concat $rest [list $joined]]
}
set gaps [lsort -command {apply {{a b} {
    set ya [tcl::mathfunc::min {*}[lmap piece $a { lindex $piece 1 }]]
    set yb [tcl::mathfunc::min {*}[lmap piece $b { lindex $piece 1 }]]
    set xa [tcl::mathfunc::min {*}[lmap piece $a { lindex $piece 0 }]]
    set xb [tcl::mathfunc::min {*}[lmap piece $b { lindex $piece 0 }]]
    expr {$ya != $yb ? $yb - $ya : $xa - $xb}
}}} $gaps]

set out [open $::env(OUT) w]
puts $out "cell density of each gap of $::env(DESIGN): the cells' area inside the gap over its rows' area"
puts $out [format "%-24s %-24s %10s %10s %8s %6s" gap "y (um)" "rows um2" "cells um2" density limit]
set over 0
foreach gap $gaps {
    set rows 0.0
    set cells 0.0
    set limit 100
    foreach piece $gap {
        lassign $piece x0 y0 x1 y1 piece_limit
        set limit [expr {min($limit, $piece_limit)}]
        foreach row [$block getRows] {
            set rows [expr {$rows + [overlap [$row getBBox] $x0 $y0 $x1 $y1]}]
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
                continue
            }
            set cells [expr {$cells + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
        }
    }
    set x0 [tcl::mathfunc::min {*}[lmap piece $gap { lindex $piece 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap piece $gap { lindex $piece 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap piece $gap { lindex $piece 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap piece $gap { lindex $piece 3 }]]
    set name [format "%.2f to %.2f" [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
    set span [format "%.2f to %.2f" [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
    if {$rows == 0.0} {
        puts $out [format "%-24s %-24s %10s %10.0f %8s %5.0f%%" $name $span none [expr {$cells / $dbu / $dbu}] - $limit]
        if {$cells > 0} {
            incr over
        }
        continue
    }
    set density [expr {100.0 * $cells / $rows}]
    puts $out [format "%-24s %-24s %10.0f %10.0f %7.1f%% %5.0f%%" $name $span [expr {$rows / $dbu / $dbu}] \
        [expr {$cells / $dbu / $dbu}] $density $limit]
    if {$density > $limit} {
        incr over
    }
}
close $out
if {$over} {
    error "gap_density: FAIL $over of [llength $gaps] gaps over their density limit"
}
puts "gap_density: ok [llength $gaps] gaps within their density limits"
