# =============================================================================
# regions.tcl : units and floorplan regions of the compact level
# =============================================================================

# A cell belongs to the unit that its name gives: a top-level instance, or
# one of its own instances that stands apart in the floorplan (a channel or
# a stream buffer). Synthesis leaves most logic cells unnamed, so such a cell
# takes the unit of the nearest named cell through its nets. Scan pins and
# nets of more than 40 pins (clocks, resets, scan enable) join no units.
proc unit_of_name {name} {
    if {![regexp {^u_([a-z]+)(?:\.u_(chan_c[0-9]|chan|hist_in|hist_out|vid_out)(?=\.))?} $name -> top own]} {
        return ""
    }
    return [expr {$own eq "" ? $top : "$top.$own"}]
}

proc label_units {block} {
    set units [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            dict set units [$inst getName] $unit
            lappend frontier $inst
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set unit [dict get $units [$inst getName]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {SCD SCE}} {
                    continue
                }
                set members [$net getITerms]
                if {[llength $members] > 40} {
                    continue
                }
                foreach member $members {
                    set other [$member getInst]
                    if {![dict exists $units [$other getName]] && ![[$other getMaster] isBlock]} {
                        dict set units [$other getName] $unit
                        lappend next $other
                    }
                }
            }
        }
        set frontier $next
    }
    return $units
}

# Region boxes in database units, from the table that the floorplan wrote
proc read_regions {path} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set regions {}
    set table [open $path]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [llength $line] < 6} {
            continue
        }
        lassign $line name x0 y0 x1 y1 limit
        lappend regions [list $name [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] \
            $limit [lrange $line 6 end]]
    }
    close $table
    return $regions
}

# Area in um2 of the rows whose middle lies in a box, within the box
proc rows_area {block box} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
        set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        if {$middle >= $y0 && $middle < $y1 && $width > 0} {
            set area [expr {$area + double($width) * [$row_box dy] / $dbu / $dbu}]
        }
    }
    return $area
}

# Cell area of each region by unit against the rows in it, with the density
# limit; placed cells count by their centres. Returns the regions over their
# limit.
proc report_regions {block regions units} {
    set dbu [$block getDbUnitsPerMicron]
    foreach region $regions {
        lassign $region name box limit planned
        set rows($name) [rows_area $block $box]
        set used($name) [dict create]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        set name [$inst getName]
        set unit [expr {[string match spare_* $name] ? "spares" : \
            ([dict exists $units $name] ? [dict get $units $name] : "other")}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region $regions {
            lassign $region region_name region_box
            lassign $region_box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                dict incr used($region_name) $unit [expr {[$master getWidth] * [$master getHeight]}]
                break
            }
        }
    }
    set over {}
    puts [format "%-12s %9s %9s %8s %6s  %s" region "rows um2" "cells um2" density limit "units by area"]
    foreach region $regions {
        lassign $region name box limit planned
        set total 0
        dict for {unit area} $used($name) {
            incr total $area
        }
        set total [expr {double($total) / $dbu / $dbu}]
        set shares {}
        foreach {unit area} [lsort -stride 2 -index 1 -integer -decreasing $used($name)] {
            if {[llength $shares] < 4} {
                lappend shares [format "%s %.0f%%" $unit [expr {100.0 * $area / $dbu / $dbu / $total}]]
            }
        }
        set density [expr {$rows($name) > 0 ? 100 * $total / $rows($name) : 0}]
        puts [format "%-12s %9.0f %9.0f %7.1f%% %5d%%  %s" $name $rows($name) $total $density $limit [join $shares ", "]]
        if {$density > $limit} {
            lappend over $name
        }
    }
    return $over
}

# Synthesized cell area of the units planned in each region, grown by the
# given factor for scan flops, buffers and repair, against the rows there.
# Returns the regions whose planned density is over their limit.
proc plan_regions {block regions units growth} {
    set dbu [$block getDbUnitsPerMicron]
    set area [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $units [$inst getName]]} {
            set master [$inst getMaster]
            dict incr area [dict get $units [$inst getName]] [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    puts [format "%-16s %9s" unit "synth um2"]
    foreach {unit unit_area} [lsort -stride 2 -index 1 -integer -decreasing $area] {
        puts [format "%-16s %9.0f" $unit [expr {double($unit_area) / $dbu / $dbu}]]
    }
    set over {}
    puts [format "%-12s %9s %9s %8s %6s  %s" region "rows um2" "unit um2" planned limit units]
    foreach region $regions {
        lassign $region name box limit planned
        set rows [rows_area $block $box]
        set unit_area 0.0
        foreach unit $planned {
            if {[dict exists $area $unit]} {
                set unit_area [expr {$unit_area + double([dict get $area $unit]) / $dbu / $dbu}]
            }
        }
        set density [expr {$rows > 0 ? 100 * $growth * $unit_area / $rows : 0}]
        puts [format "%-12s %9.0f %9.0f %7.1f%% %5d%%  %s" $name $rows $unit_area $density $limit $planned]
        if {$density > $limit} {
            lappend over $name
        }
    }
    return $over
}

# Each region's units stay in its box through global placement. The regions
# are taken away again before legalization, so that repair buffers and the
# clock tree may use any rows.
proc create_unit_regions {block regions units} {
    set made {}
    foreach region $regions {
        lassign $region name box limit planned
        if {![llength $planned]} {
            continue
        }
        set db_region [odb::dbRegion_create $block $name]
        odb::dbBox_create $db_region {*}$box
        lappend made $db_region
        foreach unit $planned {
            set member_region($unit) $db_region
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $units $name] && [info exists member_region([dict get $units $name])]} {
            $member_region([dict get $units $name]) addInst $inst
        }
    }
    return $made
}

proc remove_unit_regions {made} {
    foreach db_region $made {
        foreach inst [$db_region getRegionInsts] {
            $db_region removeInst $inst
        }
        odb::dbRegion_destroy $db_region
    }
}
