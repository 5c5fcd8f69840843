# =============================================================================
# common.tcl : settings and procedures of a metal-only change
# =============================================================================

source flow/common.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Final DEF of the release whose base layers a change must fit
set base_release      1.4
set base_def_sha256   345b48e856be562c2fda0f4bb978f046fd97097d24834c04b27b614303191e32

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
