# =============================================================================
# check_spares.tcl : spare clusters of a placed or routed layout
# =============================================================================
#
# Usage: DESIGN=.odb or .def of a stage from placement on, run by the layout
# tool; the expected count comes from the flow's record in FLOW_DIR, and
# SPARES_USED names the list of spares that a metal-only change used

source flow/common.tcl
source scripts/check_report.tcl
source scripts/spare_use.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set content [dict create]
foreach {name cell row pins} $spare_cluster {
    dict incr content $cell
}
set cluster_size [expr {[llength $spare_cluster] / 4}]

if {[catch {read_spare_record} record]} {
    fail $record
    set record [dict create clusters 0]
}

# -----------------------------------------------------------------------------
# Count by type
# -----------------------------------------------------------------------------

set counts [count_spares]
set short {}
foreach cell [lsort [dict keys $content]] {
    set found [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
    set expected [expr {[dict exists $record $cell] ? [dict get $record $cell] : 0}]
    puts [format "spares %-18s %6d of %6d" $cell $found $expected]
    if {$expected == 0 || $found < $expected} {
        lappend short "$cell $found of $expected"
    }
}
if {[llength $short]} {
    fail "spare cells below or without an inserted count: [join $short {, }]"
} else {
    pass "spare cells of every type at the inserted count"
}

# -----------------------------------------------------------------------------
# Spares used by a metal-only change
# -----------------------------------------------------------------------------

# SPARES_USED names the list of spares that a change used; without it none
# may be in use
set expected_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set channel [open $::env(SPARES_USED)]
    set expected_used [lsort [split [string trim [read $channel]] \n]]
    close $channel
}
set used {}
set used_clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_(c\d+))_} [$inst getName] -> prefix number] && [spare_in_use $inst $prefix]} {
        lappend used [$inst getName]
        dict set used_clusters $number 1
    }
}
set used [lsort $used]
foreach name $used {
    puts "spares used $name"
}
if {$used ne $expected_used} {
    fail "[llength $used] spares in use, [llength $expected_used] expected: [lrange $used 0 9]"
} else {
    pass "[llength $used] spares in use in [dict size $used_clusters] clusters, as expected"
}

# -----------------------------------------------------------------------------
# Complete clusters
# -----------------------------------------------------------------------------

set centres {}
set incomplete {}
dict for {prefix cluster} [spare_clusters $content] {
    lassign $cluster state x y
    regsub {^spare_} $prefix {} name
    switch $state {
        incomplete { lappend incomplete $name }
        complete   { lappend centres [list $name $x $y] }
    }
}
if {[llength $incomplete]} {
    fail "[llength $incomplete] incomplete clusters: [lrange $incomplete 0 9]"
}
set inserted [dict get $record clusters]
set text "[llength $centres] complete clusters of $cluster_size cells, $inserted inserted, [dict size $used_clusters] in use"
if {[llength $centres] + [dict size $used_clusters] < $inserted || $inserted == 0} {
    fail $text
} else {
    pass $text
}

# -----------------------------------------------------------------------------
# Spare flops off the clock tree and the scan chains
# -----------------------------------------------------------------------------

set flops 0
set loose {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_} [$inst getName] -> prefix] || [[$inst getMaster] getName] ni $scan_flops} {
        continue
    }
    incr flops
    foreach pin {CLK D SCD SCE RESET_B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match ${prefix}_* [$net getName]]} {
            lappend loose [$inst getName]/$pin
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] spare flop inputs off their cluster's ties: [lrange $loose 0 4]"
} else {
    pass "$flops spare flops with clock, data, scan and reset on their cluster's ties"
}

# -----------------------------------------------------------------------------
# Reach of the logic
# -----------------------------------------------------------------------------

# Rows by their lower edge
set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_step [$box dy]
    dict lappend levels [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_base [[$block getCoreArea] yMin]

# Global placement leaves some cells over macros and halos, which legalization
# takes to the nearest row; such a cell is measured from there
proc row_position {x y} {
    set level [expr {$::row_base + int(floor(($y - $::row_base) / $::row_step)) * $::row_step}]
    if {[dict exists $::levels $level]} {
        foreach row [dict get $::levels $level] {
            if {$x >= [lindex $row 0] && $x <= [lindex $row 2]} {
                return [list $x $y 0]
            }
        }
    }
    set best {}
    set best_distance inf
    dict for {level rows} $::levels {
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            set nx [expr {min(max($x, $x0), $x1)}]
            set ny [expr {($y0 + $y1) / 2.0}]
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $nx $ny 1]
            }
        }
    }
    return $best
}

# Logic is every standard cell but spares, fill, decap, taps and diodes, which
# all have a class of their own in the kit's LEF
set worst -1
set off_rows 0
set worst_cell ""
set worst_cluster ""
set logic 0
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [row_position $x $y] x y moved
    incr off_rows $moved
    set nearest inf
    set nearest_cluster ""
    foreach centre $centres {
        lassign $centre name cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $name
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
        set worst_cluster $nearest_cluster
    }
}
if {$unplaced} {
    fail "$unplaced logic cells are not placed"
}
if {$logic == 0 || ![llength $centres]} {
    fail "no logic cell or no complete cluster to measure"
} else {
    set text [format "largest distance %.1f um, from %s to cluster %s, over %d logic cells (%d off the rows)" \
        [expr {$worst / $dbu}] $worst_cell $worst_cluster $logic $off_rows]
    # The reach rule holds where the clusters were inserted; after a change a
    # used cluster leaves its area to its neighbours, and the figure is given
    # for the next change
    if {[dict size $used_clusters]} {
        puts "note $text, to the clusters left complete; not held to $spare_reach um after a change"
    } elseif {$worst > $spare_reach * $dbu} {
        fail "$text, over $spare_reach um"
    } else {
        pass $text
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

finish_check check_spares
