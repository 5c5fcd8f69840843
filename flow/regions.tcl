# =============================================================================
# regions.tcl : unit regions of the floorplan for global placement
# =============================================================================

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------

# Synthesis flattens the design, so only registers and kept cells carry their
# unit in the name. A gate without one takes the units of the named cells
# that its output reaches, and joins a region only where that is one unit.
proc cells_by_unit {units} {
    set block [ord::get_db_block]
    set queue {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp {^(u_map\.u_chan|u_[a-z]+)[.\[_]} [$inst getName] -> unit]} {
            set named([$inst getName]) 1
            set reach([$inst getName]) [list $unit]
            lappend queue $inst
        }
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        set units_here $reach([$inst getName])
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set name [$source getName]
                if {[info exists named($name)] || [[$source getMaster] isBlock]} {
                    continue
                }
                set before [expr {[info exists reach($name)] ? $reach($name) : {}}]
                set after [lsort -unique [concat $before $units_here]]
                if {$after ne $before} {
                    set reach($name) $after
                    lappend queue $source
                }
            }
        }
    }
    set members [dict create]
    foreach unit $units {
        dict set members $unit {}
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists reach($name)] && [llength $reach($name)] == 1 && [dict exists $members $reach($name)]} {
            dict lappend members $reach($name) $inst
        }
    }
    return $members
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

proc create_unit_region {name box insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $::region_type
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %-8s %5d cells in x %.1f to %.1f um, y %.1f to %.1f um" \
        $name [llength $insts] $x0 $x1 $y0 $y1]
    return $region
}

# Detailed placement, the tree and the repairs work without regions, so the
# buffers that they add can stand beside the cells that they serve
proc remove_unit_regions {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
