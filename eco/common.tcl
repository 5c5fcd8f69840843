# =============================================================================
# common.tcl : settings and procedures of a metal-only change
# =============================================================================

source flow/common.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Release whose base layers a change must fit
source eco/bases.tcl
if {![info exists ::env(ECO_BASE)] || ![dict exists $eco_bases $::env(ECO_BASE)]} {
    error "eco: FAIL no base release given, or none that eco/bases.tcl lists: [dict keys $eco_bases]"
}
set base_release      $::env(ECO_BASE)
set base_entry        [dict get $eco_bases $base_release]
set base_def_sha256   [expr {[dict exists $base_entry sha256] ? [dict get $base_entry sha256] : ""}]

# Names of the nets that the change creates
set eco_net_prefix    eco_

# One name a line, as the edit stage writes its lists
proc read_names {path} {
    set channel [open $path]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# Routed length of a net in um, 0 without a wire
proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {double([$wire getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Placement of the base
# -----------------------------------------------------------------------------

# Master, place, orientation and status of every instance
proc placement_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}

# An edit changes connections only: no cell added, removed, moved, turned or
# resized since the record taken before it
proc check_placement {before} {
    set after [placement_record]
    set differ {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        if {![dict exists $before $name] || ![dict exists $after $name]
                || [dict get $before $name] ne [dict get $after $name]} {
            lappend differ $name
        }
    }
    if {[llength $differ]} {
        error "eco: FAIL the placement differs from release $::base_release at [llength $differ] instances: [lrange $differ 0 4]"
    }
    puts "eco: [dict size $after] instances, each with the master, place and orientation of release $::base_release"
}
