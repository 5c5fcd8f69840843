# =============================================================================
# check_floorplan.tcl : placed layout against the floorplan and scan targets
# =============================================================================
#
# Usage: DESIGN=placed .odb or .def, run by the layout tool

source flow/common.tcl
source scripts/check_report.tcl

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Macros: orientation and facing pairs
# -----------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
if {[dict size $macros] != 10} {
    fail "[dict size $macros] macros, 10 expected"
}
dict for {name inst} $macros {
    # Bank 0 of a pair is the lower, mirrored macro: scd's bank b0, or the
    # derivative's mean and u_comb_h0
    if {[regexp {^u_(map_c[0-3])_(mean|dev)\.} $name -> pair half]} {
        set bank [expr {$half eq "mean" ? 0 : 1}]
    } elseif {![regexp {^u_(map_c[0-3]|comb)_b([01])\.} $name -> pair bank] &&
              ![regexp {^u_(comb)_h([01])\.} $name -> pair bank]} {
        fail "macro $name belongs to no pair"
        continue
    }
    # A bank that stands alone, as the compact level's combiner banks do,
    # has its pins up
    set alone [expr {[info exists lone_banks] && $pair in $lone_banks}]
    set orient [$inst getOrient]
    set wanted [expr {$bank == 0 || $alone ? "MX" : "R0"}]
    if {$orient ne $wanted} {
        fail "macro $name is $orient, $wanted expected"
    }
    if {$alone} {
        continue
    }
    set box [$inst getBBox]
    dict set pairs $pair $bank [list [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
}
dict for {pair banks} $pairs {
    if {![dict exists $banks 0] || ![dict exists $banks 1]} {
        fail "pair $pair is incomplete"
        continue
    }
    lassign [dict get $banks 0] x0 bottom0 top0
    lassign [dict get $banks 1] x1 bottom1 top1
    set channel [expr {$bottom1 - $top0}]
    if {abs($x0 - $x1) > 0.005 || abs($channel - $pair_channel) > 0.5} {
        fail [format "pair %s: banks %.2f um apart in x, channel %.2f um" $pair [expr {$x1 - $x0}] $channel]
    } else {
        pass [format "pair %s faces across %.2f um" $pair $channel]
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set hard {}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    } else {
        lappend hard [$blockage getBBox]
    }
}
dict for {name inst} $macros {
    set box [$inst getBBox]
    set covered 0
    foreach keepout $hard {
        if {[um [expr {[$box xMin] - [$keepout xMin]}]] >= $macro_halo - 0.01 &&
            [um [expr {[$box yMin] - [$keepout yMin]}]] >= $macro_halo - 0.01 &&
            [um [expr {[$keepout xMax] - [$box xMax]}]] >= $macro_halo - 0.01 &&
            [um [expr {[$keepout yMax] - [$box yMax]}]] >= $macro_halo - 0.01} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "macro $name has no keep-out of $macro_halo um"
    }
}
if {$soft != $channel_mouths} {
    fail "$soft soft blockages at the channel mouths, $channel_mouths expected"
} else {
    pass "halos on [dict size $macros] macros and $soft channel mouths"
}

# -----------------------------------------------------------------------------
# Pins by edge
# -----------------------------------------------------------------------------

proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set edges {
    vid_in_*   west
    hist_in_*  north
    hist_out_* north
    vid_out_*  east
    apb_*      south
    clk        south
    rst_n      south
    pclk       south
    presetn    south
    scan_en    south
    test_mode  south
    scan_in*   south
    scan_out*  south
}
set misplaced 0
set history {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {![llength [$bterm getBPins]]} {
        fail "port $name has no pin"
        incr misplaced
        continue
    }
    set edge [edge_of $bterm]
    if {$wanted eq "" || $edge ne $wanted} {
        fail "port $name is on the $edge edge, not the ${wanted} edge"
        incr misplaced
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "port $name has a pin on $layer"
            }
        }
    }
    if {[string match hist_*_data* $name]} {
        lappend history [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $name]
    }
}
if {!$misplaced} {
    pass "ports on their edges"
}

# History pins interleaved in and out by bit, west to east, about the middle
set history [lsort -integer -index 0 $history]
set order [lmap entry $history { lindex $entry 1 }]
set expected {}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend expected "hist_in_data\[$bit\]" "hist_out_data\[$bit\]"
}
set offset [um [expr {([lindex $history 0 0] + [lindex $history end 0] - [$die xMin] - [$die xMax]) / 2}]]
if {$order ne $expected} {
    fail "history pins are not interleaved in and out by bit from west to east"
} elseif {abs($offset) > 50} {
    fail [format "history pins are centred %.1f um off the middle" $offset]
} else {
    pass "history pins interleaved across the middle of the north edge"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set scan_masters [lmap {plain scan} $scan_flops { set scan }]
set plain_masters [lmap {plain scan} $scan_flops { set plain }]
set scan_count 0
set plain_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        incr scan_count
    } elseif {$master in $plain_masters} {
        incr plain_count
    }
}
if {!$scan_count || $plain_count} {
    fail "$scan_count scan flops and $plain_count plain flops"
} else {
    pass "$scan_count scan flops, no plain flop"
}

# The scan output port behind a chain's last Q: on its net, or behind the
# scan_en gate and the port buffer
proc scan_port_after {net} {
    for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
        foreach out [$net getBTerms] {
            if {[string match scan_out* [$out getName]]} {
                return [$out getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "A" && ($master eq $::scan_out_gate || [string match sg13g2_buf_* $master])} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Nets that a net reaches through a buffer, a delay cell or a pair of
# inverters, which repair puts into long chain links
proc buffered_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] ne "A"} {
            continue
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend found [[$inst findITerm X] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            foreach second [[[$inst findITerm Y] getNet] getITerms] {
                if {[[$second getMTerm] getName] eq "A" && [regexp {^sg13g2_inv_} [[[$second getInst] getMaster] getName]]} {
                    lappend found [[[$second getInst] findITerm Y] getNet]
                }
            }
        }
    }
    return $found
}

# The scan input pin that a link leads to, directly or through up to three
# such cells
proc next_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [[[$iterm getInst] getMaster] getName] in $::scan_masters} {
            return $iterm
        }
    }
    if {$depth > 0} {
        foreach next [buffered_nets $net] {
            set iterm [next_scan_input $next [expr {$depth - 1}]]
            if {$iterm ne ""} {
                return $iterm
            }
        }
    }
    return ""
}

# Follows each chain from its scan_in port through SCD and Q to a scan_out port
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $scan_count} {
        set next "NULL"
        set iterm [next_scan_input $net 3]
        if {$iterm ne ""} {
            set next [[[$iterm getInst] findITerm Q] getNet]
            incr length
        } else {
            set end [scan_port_after $net]
            break
        }
        set net $next
    }
    if {$length == 0 || $end ne "scan_out\[$port\]"} {
        fail "chain from scan_in\[$port\]: $length flops, ends at '$end'"
    } else {
        incr chains
        incr chained $length
    }
}
set wanted_chains [expr {$scan_chains(clk) + $scan_chains(pclk)}]
if {$chains != $wanted_chains || $chained != $scan_count} {
    fail "$chains chains holding $chained of $scan_count scan flops, $wanted_chains chains expected"
} else {
    pass "$chains chains hold all $chained scan flops"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

if {$signal_layers ne "Metal2-Metal5"} {
    fail "signal layers are $signal_layers in the flow settings"
}
set tech [[ord::get_db] getTech]
set top_metal2 [$tech findLayer TopMetal2]
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "TopMetal2"} {
        fail "the layout has routing tracks on TopMetal2"
    }
}
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] eq $top_metal2} {
                incr above
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        foreach layer [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }] {
            if {$layer in {TopMetal1 TopMetal2}} {
                incr above
            }
        }
    }
}
if {$above} {
    fail "$above shapes above their layers: signals above Metal5 or anything on TopMetal2"
} else {
    pass "signals on Metal2 to Metal5, nothing on TopMetal2"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

finish_check check_floorplan
