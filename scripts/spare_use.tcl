# =============================================================================
# spare_use.tcl : whether a spare cell is in use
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
