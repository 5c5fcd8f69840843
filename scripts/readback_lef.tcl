# =============================================================================
# readback_lef.tcl : hand-off abstract read back with the kit's tech LEF
# =============================================================================
#
# Usage: HANDOFF_DIR, DEF (the layout's), REPORT, run by the layout tool

source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
set lef_file $handoff/$top.lef

source scripts/readback_report.tcl

with_output_to_variable messages {
    read_lef $tech_lef
    read_lef $lef_file
}
foreach message [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages] {
    fail "read_lef: $message"
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "readback_lef: no macro $top in $lef_file"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Outline against the layout
# -----------------------------------------------------------------------------

set channel [open $::env(DEF)]
set def_dbu 0
set die {}
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $def_dbu}] [expr {double($y1 - $y0) / $def_dbu}]]
        break
    }
}
close $channel
set width [um [$master getWidth]]
set height [um [$master getHeight]]
note [format "macro %s, class %s, size %.2f x %.2f um" $top [$master getType] $width $height]
if {$die eq ""} {
    fail "no DIEAREA in $::env(DEF)"
} elseif {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
    fail [format "size %.2f x %.2f um, the layout's die is %.2f x %.2f um" $width $height {*}$die]
}
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], BLOCK expected"
}

# -----------------------------------------------------------------------------
# Signal pins: edge, layer and pitch
# -----------------------------------------------------------------------------

# Edges as the integration notes give them
set edge_of {
    {^vid_in_}                                        west
    {^vid_out_}                                       east
    {^hist_(in|out)_}                                 north
    {^(apb_|clk$|pclk$|rst_n$|presetn$|scan_|test_mode$)} south
}
set layer_of [dict create north $pin_layer_vertical south $pin_layer_vertical \
    west $pin_layer_horizontal east $pin_layer_horizontal]
set pitch_of [dict create north $history_pin_pitch south $south_pin_pitch \
    west $side_pin_pitch east $side_pin_pitch]

# Ports of the hand-off netlist
set channel [open $handoff/$top.v]
set ports {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $channel

set positions [dict create]
set supply {}
set antenna_missing {}
set signal_count 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply $mterm
        continue
    }
    incr signal_count
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $ports $name]} {
        fail "pin $name is no port of the netlist"
    } elseif {[dict get $ports $name] ne $direction} {
        fail "pin $name is $direction, the netlist has [dict get $ports $name]"
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set edge [expr {$y1 >= $height - 0.001 ? "north" : $y0 <= 0.001 ? "south" :
                    $x0 <= 0.001 ? "west" : $x1 >= $width - 0.001 ? "east" : "inside"}]
    set wanted none
    foreach {pattern side} $edge_of {
        if {[regexp $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$edge ne $wanted} {
        fail "pin $name on the $edge edge, $wanted expected"
    }
    if {$edge ne "inside" && $layer ne [dict get $layer_of $edge]} {
        fail "pin $name on $layer, [dict get $layer_of $edge] expected on the $edge edge"
    }
    set along [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    dict lappend positions $edge [list $along $name $layer]

    # Antenna figures as the tool reads them back
    if {$direction eq "input"} {
        if {![$mterm hasDefaultAntennaModel] || [llength [[$mterm getDefaultAntennaModel] getGateArea]] == 0} {
            lappend antenna_missing "$name (gate area)"
        }
    } elseif {[llength [$mterm getDiffArea]] == 0} {
        lappend antenna_missing "$name (diffusion area)"
    }
}
dict for {name direction} $ports {
    if {[$master findMTerm $name] eq "NULL"} {
        fail "port $name of the netlist has no pin"
    }
}

note ""
# The pins of an edge stand at exactly the flow's pitch
note [format "%-6s %5s %-9s %10s %10s %10s %10s %10s" edge pins layer "from um" "to um" "min pitch" "max pitch" "flow"]
foreach edge {north south east west} {
    if {![dict exists $positions $edge]} {
        fail "no pin on the $edge edge"
        continue
    }
    set sorted [lsort -real -index 0 [dict get $positions $edge]]
    set layers [lsort -unique [lmap item $sorted { lindex $item 2 }]]
    set rule [dict get $pitch_of $edge]
    set gaps {}
    set uneven {}
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index 0] - [lindex $sorted $index-1 0]}]
        lappend gaps $gap
        if {abs($gap - $rule) > 0.005} {
            lappend uneven [format "%s to %s %.2f" [lindex $sorted $index-1 1] [lindex $sorted $index 1] $gap]
        }
    }
    set gaps [lsort -real $gaps]
    note [format "%-6s %5d %-9s %10.2f %10.2f %10.2f %10.2f %10.2f" $edge [llength $sorted] [join $layers ,] \
        [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $gaps 0] [lindex $gaps end] $rule]
    if {[llength $uneven] > 0} {
        fail [format "%d of %d gaps on the %s edge are off the %.2f um pitch: %s" [llength $uneven] \
            [llength $gaps] $edge $rule [join [lrange $uneven 0 2] {, }]]
    }
}
note "signal pins $signal_count, netlist ports [dict size $ports]"

note [format "antenna figures on %d of %d signal pins" [expr {$signal_count - [llength $antenna_missing]}] $signal_count]
foreach missing $antenna_missing {
    fail "no antenna figure: $missing"
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

note ""
foreach mterm $supply {
    set straps [dict create]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "TopMetal1"} {
                fail "supply pin [$mterm getName] has a shape on $layer"
                continue
            }
            # Straps run the full height; the short stubs at both ends lie on them
            if {[um [expr {[$box yMax] - [$box yMin]}]] >= $height - 0.001} {
                dict set straps [um [$box xMin]] [um [expr {[$box xMax] - [$box xMin]}]]
            }
        }
    }
    set widths [lsort -unique -real [dict values $straps]]
    set lefts [lsort -real [dict keys $straps]]
    set pitches [lsort -unique -real [lmap left [lrange $lefts 1 end] previous [lrange $lefts 0 end-1] {
        format %.2f [expr {$left - $previous}] }]]
    note [format "%-4s %-7s %2d straps on TopMetal1, width %s um, pitch %s um, first at x %.2f" \
        [$mterm getName] [$mterm getSigType] [dict size $straps] [join $widths ,] [join $pitches ,] [lindex $lefts 0]]
    if {[dict size $straps] == 0} {
        fail "supply pin [$mterm getName] has no full-height strap"
    }
    if {$widths ne [list $tm1_width] && $widths ne [list [format %.1f $tm1_width]]} {
        fail "supply pin [$mterm getName] straps are [join $widths ,] um wide, $tm1_width expected"
    }
}
set supply_names [lsort [lmap mterm $supply { $mterm getName }]]
if {$supply_names ne {VDD VSS}} {
    fail "supply pins {$supply_names}, VDD and VSS expected"
}

# -----------------------------------------------------------------------------
# Obstructions, and nothing on TopMetal2
# -----------------------------------------------------------------------------

note ""
set covered [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    dict incr covered $layer 0
    dict set covered $layer [expr {[dict get $covered $layer] + $area}]
}
set outline [expr {$width * $height}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {[dict exists $covered $layer]} {
        set area [dict get $covered $layer]
        note [format "obstruction %-9s %12.1f um2, %5.1f%% of the outline" $layer $area [expr {100.0 * $area / $outline}]]
    } else {
        note [format "obstruction %-9s none" $layer]
        if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
            fail "no obstruction on $layer"
        }
    }
}
dict for {layer area} $covered {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        fail "obstruction on $layer, which is left to the chip"
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                fail "pin [$mterm getName] has a shape on TopMetal2"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

note ""
finish_report "LEF read-back: $lef_file with [file tail $tech_lef], against [file tail $::env(DEF)]" readback_lef
