# =============================================================================
# reset_tree.tcl : buffer tree of the clk-domain reset after placement
# =============================================================================

# Sourced by the place stage where the level's settings give reset_tree_source.
# Synthesis and the electrical repair leave the reset as chains of small
# buffers, up to some 36 deep in the derivative. The buffers behind the
# synchronizer are taken out and replaced by a tree of reset_tree_fanout
# loads a cell, grouped by place, one cell a level from reset_tree_cells
# (leaves first), whose nets the later repairs leave alone.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# The reset's net and its loads through the buffers
# -----------------------------------------------------------------------------

set reset_sources {}
foreach inst [$block getInsts] {
    if {[string match "${reset_tree_source}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend reset_sources $inst
    }
}
if {[llength $reset_sources] != 1} {
    error "reset_tree: [llength $reset_sources] registers named $reset_tree_source*, one expected"
}
set reset_register [lindex $reset_sources 0]
set reset_q [$reset_register findITerm Q]

# The test bypass multiplexer behind the register drives the reset's root net
set bypass {}
foreach iterm [[$reset_q getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        lappend bypass $inst
    }
}
if {[llength $bypass] != 1} {
    error "reset_tree: [llength $bypass] bypass multiplexers behind [$reset_register getName], one expected"
}
set bypass [lindex $bypass 0]
set root_net [[$bypass findITerm X] getNet]

proc is_buffer_cell {inst} {
    set master [[$inst getMaster] getName]
    return [string match sg13g2_buf_* $master]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "reset_tree: [$inst getName] has no output"
}

# Every buffer reached from the root through buffers goes; every other load
# is a sink of the new tree
set old_buffers {}
set sinks {}
set nets [list $root_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer_cell $inst] && ![$inst isDoNotTouch]} {
            lappend old_buffers $inst
            lappend nets [[output_iterm $inst] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}

foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $old_buffers {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
puts "reset_tree: [llength $old_buffers] buffers taken out, [llength $sinks] loads"

# -----------------------------------------------------------------------------
# Tree by place
# -----------------------------------------------------------------------------

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items of {x y payload} into count groups of nearly equal size, by
# halves across the wider spread
proc split_by_place {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set items [lsort -integer -index $wide $items]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $items]) * $first / $count)}]
    return [concat [split_by_place [lrange $items 0 $cut-1] $first] \
        [split_by_place [lrange $items $cut end] [expr {$count - $first}]]]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set level_items [lmap iterm $sinks { concat [iterm_location $iterm] [list $iterm] }]
set level 0
set made 0
set tree_cells {}
set depth_cells {}
while {[llength $level_items] > 1 || $level == 0} {
    set cell [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells] - 1)}]]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "reset_tree: no cell $cell"
    }
    set count [expr {int(ceil(double([llength $level_items]) / $reset_tree_fanout))}]
    set next {}
    set index 0
    foreach group [split_by_place $level_items $count] {
        set name [format "reset_tree_%d_%d" $level $index]
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [output_iterm $inst] connect $net
        set x 0
        set y 0
        foreach item $group {
            lassign $item item_x item_y iterm
            $iterm connect $net
            incr x $item_x
            incr y $item_y
        }
        set x [expr {round(double($x) / [llength $group] / $site_width) * $site_width}]
        set y [expr {round(double($y) / [llength $group] / $row_height) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend tree_cells $inst
        lappend next [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] [$inst findITerm A]]
        incr index
        incr made
    }
    lappend depth_cells "$count $cell"
    set level_items $next
    incr level
}

# The top cell stands beside the bypass multiplexer and takes the root net,
# and the tree is kept as built
set top_cell [[lindex $level_items 0 2] getInst]
$top_cell setLocation {*}[$bypass getLocation]
[lindex $level_items 0 2] connect $root_net
foreach inst $tree_cells {
    $inst setDoNotTouch 1
    [[output_iterm $inst] getNet] setDoNotTouch 1
}
puts "reset_tree: $made cells in $level levels from the root ([join [lreverse $depth_cells] {, }]),\
    at most $reset_tree_fanout loads a cell"
