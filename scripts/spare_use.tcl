# =============================================================================
# spare_use.tcl : spare cells and clusters in use
# =============================================================================

# A spare is in use once an input leaves its cluster's ties, or an output
# other than a tie's has a net
proc spare_in_use {inst prefix} {
    set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && !$tie} {
                return 1
            }
        } elseif {$net eq "NULL" || ![string match ${prefix}_* [$net getName]]} {
            return 1
        }
    }
    return 0
}

# Each cluster by prefix (spare_c017), with its state and the centre of its
# cells' bounding box: incomplete where its cells differ from content (cell
# and count pairs), used where one of them is in use, else complete
proc spare_clusters {content} {
    set members [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_c\d+)_} [$inst getName] -> prefix]} {
            dict lappend members $prefix $inst
        }
    }
    set clusters [dict create]
    dict for {prefix insts} $members {
        set cells [dict create]
        set used 0
        set x0 inf
        set y0 inf
        set x1 -inf
        set y1 -inf
        foreach inst $insts {
            dict incr cells [[$inst getMaster] getName]
            set used [expr {$used || [spare_in_use $inst $prefix]}]
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        if {[lsort -stride 2 $cells] ne [lsort -stride 2 $content]} {
            set state incomplete
        } elseif {$used} {
            set state used
        } else {
            set state complete
        }
        dict set clusters $prefix [list $state [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    return $clusters
}
