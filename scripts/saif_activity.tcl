# =============================================================================
# saif_activity.tcl : pins whose activity a SAIF file gave
# =============================================================================

proc saif_annotated {pins} {
    set annotated 0
    foreach pin $pins {
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            incr annotated
        }
    }
    return $annotated
}
