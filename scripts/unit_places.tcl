# =============================================================================
# unit_places.tcl : cell count, area and place of each unit group
# =============================================================================

# Usage, in the layout tool: STAGE=final OUT=FILE [EXTRA_GROUP=rule] unit_places.tcl
# EXTRA_GROUP puts one more rule ahead of the others. Stops when a group
# holds no cell or when a cell is not placed.

source flow/common.tcl
source flow/regions.tcl

read_libraries slow
read_db $flow_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Rules in order, the first that holds takes a cell: group, the unit labels
# that flow/regions.tcl gives (globs, "" for none), and regular expressions
# on the instance and on the cell name, empty for any. Synthesis names only
# registers and clock gates, so a group inside a unit (the weighted sum, map
# stages E4 to E7, the APB's weights) holds those alone, and the unit's logic
# counts in the unit's own group. Instance names keep the database's
# escapes (u_apb.stg_weight\[0\]), so a pattern stops short of a bracket.
set group_rules {
    intake                 intake          {}                                    {}
    "map E4-E7 regs"       map             {^u_map\.e[4-7]_}                     {}
    "map engine"           map             {}                                    {}
    "map channels"         map.chan_c*     {}                                    {}
    combiner               comb            {}                                    {}
    "combiner channel"     comb.chan       {}                                    {}
    "weighted sum regs"    integ           {^u_integ\.(act_weight|e1[4-6]_)}     {}
    "integrator, sort"     integ           {}                                    {}
    "history buffers"      integ.hist_*    {}                                    {}
    "output stage"         integ.vid_out   {}                                    {}
    "APB weight regs"      apb             {^u_apb\.stg_weight}                  {}
    "APB slave"            apb             {}                                    {}
    "reset sync"           {clk pclk}      {}                                    {}
    spares                 {""}            {^spare_}                             {}
    "repeaters, no unit"   {""}            {}                                    {^sg13g2_(buf|inv|dlygate)}
}
if {[info exists ::env(EXTRA_GROUP)] && $::env(EXTRA_GROUP) ne ""} {
    if {[llength $::env(EXTRA_GROUP)] != 4} {
        error "unit_places: EXTRA_GROUP needs a group, units, an instance and a cell pattern: $::env(EXTRA_GROUP)"
    }
    set group_rules [concat $::env(EXTRA_GROUP) $group_rules]
}

proc group_of {unit name master} {
    foreach {group globs instance cell} $::group_rules {
        set fits 0
        foreach glob $globs {
            if {[string match $glob $unit]} {
                set fits 1
                break
            }
        }
        if {$fits && ($instance eq "" || [regexp $instance $name]) && ($cell eq "" || [regexp $cell $master])} {
            return $group
        }
    }
    return "no rule"
}

# -----------------------------------------------------------------------------
# Cells by group
# -----------------------------------------------------------------------------

# Placed core cells by their centres, as the region report counts them:
# macros, fillers and antenna diodes are left out
set units [label_units $block]
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set name [$inst getName]
    set unit [expr {[dict exists $units $name] ? [dict get $units $name] : ""}]
    set group [group_of $unit $name [$master getName]]
    set box [$inst getBBox]
    lappend xs($group) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys($group) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {![info exists area($group)]} {
        set area($group) 0.0
    }
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unplaced]} {
    error "unit_places: [llength $unplaced] cells not placed in $::env(STAGE), such as [lindex $unplaced 0]"
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

proc rule_text {globs instance cell} {
    set words [list "units [join [lmap glob $globs { expr {$glob eq {} ? {none} : $glob} }] {, }]"]
    if {$instance ne ""} {
        lappend words "instances $instance"
    }
    if {$cell ne ""} {
        lappend words "cells $cell"
    }
    return [join $words "; "]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Value at a fraction of the sorted list, by nearest rank
proc rank_value {sorted fraction} {
    return [lindex $sorted [expr {round($fraction * ([llength $sorted] - 1))}]]
}

set format "%-20s %6s %9s %7s %7s  %7s %7s %7s %7s  %s"
set out [open $::env(OUT) w]
puts $out "unit places of $flow_dir/$::env(STAGE).odb"
puts $out "placed core cells by their centres, macros, fillers and antenna diodes left out; means by count;\
    middle 80%: the 10th to the 90th percentile of the cells' x and y\n"
puts $out [format $format group cells "area" "mean x" "mean y" "x 10%" "x 90%" "y 10%" "y 90%" "takes"]
puts $out [format $format "" "" um2 um um um um um um ""]

set empty {}
set total_cells 0
foreach {group globs instance cell} [concat $group_rules [list "no rule" {} {} {}]] {
    set takes [expr {$group eq "no rule" ? "cells that no rule takes" : [rule_text $globs $instance $cell]}]
    if {![info exists xs($group)]} {
        if {$group ne "no rule"} {
            lappend empty $group
        }
        puts $out [format $format $group 0 0 - - - - - - $takes]
        continue
    }
    set count [llength $xs($group)]
    incr total_cells $count
    set x_sorted [lsort -real $xs($group)]
    set y_sorted [lsort -real $ys($group)]
    puts $out [format $format $group $count [format %.0f $area($group)] \
        [format %.1f [mean $xs($group)]] [format %.1f [mean $ys($group)]] \
        [format %.1f [rank_value $x_sorted 0.1]] [format %.1f [rank_value $x_sorted 0.9]] \
        [format %.1f [rank_value $y_sorted 0.1]] [format %.1f [rank_value $y_sorted 0.9]] $takes]
}
puts $out [format "%-20s %6d" all $total_cells]
close $out

if {[llength $empty]} {
    error "unit_places: no cells in group [join $empty {, }]"
}
