# =============================================================================
# common.tcl : settings and procedures of the release 1.3 change
# =============================================================================

source flow/common.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Final DEF of release 1.2, whose base layers the change must fit
set base_def_sha256   040ebd23918b61e9c8dc009d53679be708076b2784e3484122acbf27bbbfc2d7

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
