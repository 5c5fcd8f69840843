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

