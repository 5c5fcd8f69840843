# =============================================================================
# grid_trial.tcl : chip supply grid tried on the hand-off abstract
# =============================================================================
#
# Usage: HANDOFF_DIR, WORK_DIR, REPORT, FEED (default signoff/scd.feed.toml),
# run by the layout tool

source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
set lef_file $handoff/$top.lef
set work $::env(WORK_DIR)
set feed_file [expr {[info exists ::env(FEED)] ? $::env(FEED) : "signoff/scd.feed.toml"}]
file mkdir $work

source scripts/readback_report.tcl
set title "Grid trial: $lef_file under TopMetal2 straps, with [file tail $tech_lef] and [file tail $feed_file]"

# -----------------------------------------------------------------------------
# Chip grid of the trial
# -----------------------------------------------------------------------------

set chip_margin       50.0
set nets              {VDD VSS}

# Horizontal TopMetal2 straps, one net every 50 um, so each net repeats at
# 100 um. Two 15 um straps in 100 um cover 30% of TopMetal2, above the 25% of
# TM2.c. The offsets, from the block's south edge, keep the first and last
# strap clear of the 1.64 um pin stubs at both edges, where a via fails.
set tm2_width         15.0
set tm2_pitch         100.0
set tm2_offset(VDD)   20.0
set tm2_offset(VSS)   70.0

# TM2.a and TM2.b, and TM2.bR for a strap over 5 um wide beside another for
# over 50 um
set tm2_min_width     2.0
set tm2_min_space     2.0
set tm2_wide_width    5.0
set tm2_wide_run      50.0
set tm2_wide_space    5.0

set feed_tolerance    0.5

# -----------------------------------------------------------------------------
# Libraries and the abstract
# -----------------------------------------------------------------------------

with_output_to_variable messages {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $lef_file
}
foreach message [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages] {
    fail "read_lef: $message"
}
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    error "grid_trial: no macro $top in $lef_file"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# -----------------------------------------------------------------------------
# Top with one instance of the block
# -----------------------------------------------------------------------------

set netlist $work/grid_top.v
set channel [open $netlist w]
puts $channel "module grid_top ();\n  $top u_block ();\nendmodule"
close $channel
read_verilog $netlist
link_design grid_top

set width [um [$master getWidth]]
set height [um [$master getHeight]]
set die_width [expr {$width + 2 * $chip_margin}]
set die_height [expr {$height + 2 * $chip_margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $chip_margin $chip_margin [expr {$die_width - $chip_margin}] [expr {$die_height - $chip_margin}]]

set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setOrient R0
$inst setOrigin [dbu $chip_margin] [dbu $chip_margin]
$inst setPlacementStatus FIRM
lassign [$inst getOrigin] origin_x origin_y
note [format "instance u_block of %s at (%.2f, %.2f) %s, %.2f x %.2f um, die %.2f x %.2f um" $top \
    [um $origin_x] [um $origin_y] [$inst getOrient] $width $height $die_width $die_height]

# -----------------------------------------------------------------------------
# Grid: TopMetal2 straps, joined to the block's pins by its own grid
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {^u_block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_block$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The offsets of pdngen count from the core, which the rows snap
set core_y [[$block getCoreArea] yMin]
define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
foreach net $nets {
    set offset [expr {[um [expr {$origin_y - $core_y}]] + $tm2_offset($net)}]
    add_pdn_stripe -grid chip -layer TopMetal2 -nets $net -width $tm2_width -pitch $tm2_pitch \
        -offset $offset -extend_to_boundary
}

# Vias alone, onto the block's TopMetal1 pins
define_pdn_grid -name block -macro -instances {^u_block$}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

# A grid that pdngen refuses ends the trial with its reason
set failed_vias $work/failed_vias.rpt
file delete $failed_vias
with_output_to_variable messages {
    set status [catch {pdngen -failed_via_report $failed_vias} result]
}
puts -nonewline $messages
if {$status} {
    set reasons [regexp -all -inline -line {^\[ERROR PDN-[0-9]+\].*$} $messages]
    fail "pdngen stopped: [join [expr {[llength $reasons] ? $reasons : [list $result]}] {; }]"
    finish_report $title readback_grid
}
write_def $work/grid_top.def

# -----------------------------------------------------------------------------
# Block supply pins and obstruction on TopMetal1
# -----------------------------------------------------------------------------

note ""
set height_dbu [$master getHeight]
foreach net $nets {
    set pins($net) {}
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set net [$mterm getName]
    if {$net ni $nets} {
        fail "supply pin $net is neither of $nets"
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] - [$box yMin] >= $height_dbu - 1} {
                lappend pins($net) [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                    [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
            }
        }
    }
}
foreach net $nets {
    set pins($net) [lsort -unique -integer -index 0 $pins($net)]
    if {[llength $pins($net)] == 0} {
        fail "$net has no full-height pin strap on TopMetal1"
    } else {
        note [format "pins %s %2d full-height straps on TopMetal1, x %.2f to %.2f um in the block" $net \
            [llength $pins($net)] [um [expr {([lindex $pins($net) 0 0] + [lindex $pins($net) 0 2]) / 2 - $origin_x}]] \
            [um [expr {([lindex $pins($net) end 0] + [lindex $pins($net) end 2]) / 2 - $origin_x}]]]
    }
}
set covered 0.0
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set covered [expr {$covered + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
}
note [format "obstruction TopMetal1 %.1f%% of the outline" [expr {100.0 * $covered / ($width * $height)}]]

# -----------------------------------------------------------------------------
# Straps, vias and cuts
# -----------------------------------------------------------------------------

proc inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer u0 v0 u1 v1
    return [expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}]
}

set block_y0 $origin_y
set block_y1 [expr {$origin_y + $height_dbu}]
foreach net $nets {
    set straps($net) {}
    set vias($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set layer [[$sbox getTechLayer] getName]
                if {$layer eq "TopMetal2" && [$sbox xMax] - [$sbox xMin] > [$sbox yMax] - [$sbox yMin]} {
                    lappend straps($net) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                } else {
                    fail [format "%s wire on %s at (%.2f, %.2f) to (%.2f, %.2f) is no TopMetal2 strap" $net $layer \
                        [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
                }
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] via_x via_y
            set cuts {}
            set metal1 {}
            foreach box [$via getBoxes] {
                set rect [list [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
                    [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
                switch [[$box getTechLayer] getName] {
                    TopVia2   { lappend cuts $rect }
                    TopMetal1 { lappend metal1 $rect }
                    TopMetal2 {}
                    default   { fail "$net via [$via getName] has a shape on [[$box getTechLayer] getName]" }
                }
            }
            lappend vias($net) [list $via_x $via_y $cuts $metal1]
        }
    }
    set straps($net) [lsort -integer -index 1 $straps($net)]
}

# Every via sits on one strap and one pin of its net, and so do its cuts and
# its TopMetal1
foreach net $nets {
    set crossed [dict create]
    foreach item $vias($net) {
        lassign $item via_x via_y cuts metal1
        set strap_index [lsearch -exact [lmap strap $straps($net) {
            expr {$via_y > [lindex $strap 1] && $via_y < [lindex $strap 3]} }] 1]
        set pin_index [lsearch -exact [lmap pin $pins($net) {
            expr {$via_x > [lindex $pin 0] && $via_x < [lindex $pin 2]} }] 1]
        if {$strap_index < 0 || $pin_index < 0 || [llength $cuts] == 0} {
            fail [format "%s via at (%.2f, %.2f) is off the straps and pins of its net, %d cuts" $net \
                [um $via_x] [um $via_y] [llength $cuts]]
            continue
        }
        set strap [lindex $straps($net) $strap_index]
        set pin [lindex $pins($net) $pin_index]
        foreach cut $cuts {
            if {![inside $cut $strap] || ![inside $cut $pin]} {
                fail [format "%s cut at (%.2f, %.2f) leaves its strap or pin" $net [um [lindex $cut 0]] [um [lindex $cut 1]]]
            }
        }
        foreach rect $metal1 {
            if {![inside $rect $pin]} {
                fail [format "%s via at (%.2f, %.2f) draws TopMetal1 beyond the pin" $net [um $via_x] [um $via_y]]
            }
        }
        dict incr crossed "$strap_index $pin_index" [llength $cuts]
    }
    set crossings($net) $crossed
}

# -----------------------------------------------------------------------------
# Strap table and the kit's TopMetal2 rules
# -----------------------------------------------------------------------------

note ""
note [format "%-4s %10s %8s %7s %10s %6s" net "centre y" "width" pins "with cuts" cuts]
set all_straps {}
foreach net $nets {
    set net_cuts 0
    set net_crossed 0
    set over 0
    set index -1
    foreach strap $straps($net) {
        incr index
        lassign $strap x0 y0 x1 y1
        lappend all_straps [list $y0 $y1 $x0 $x1]
        set centre [um [expr {($y0 + $y1) / 2 - $origin_y}]]
        if {$y1 <= $block_y0 || $y0 >= $block_y1} {
            note [format "%-4s %10.2f %8.2f beside the block" $net $centre [um [expr {$y1 - $y0}]]]
            continue
        }
        if {$y0 < $block_y0 || $y1 > $block_y1} {
            fail [format "%s strap at y %.2f um runs over the block's north or south edge" $net $centre]
            continue
        }
        incr over
        set crossing 0
        set with_cuts 0
        set cuts 0
        set missing {}
        for {set pin_index 0} {$pin_index < [llength $pins($net)]} {incr pin_index} {
            set pin [lindex $pins($net) $pin_index]
            if {[lindex $pin 2] <= $x0 || [lindex $pin 0] >= $x1} {
                continue
            }
            incr crossing
            if {[dict exists $crossings($net) "$index $pin_index"]} {
                incr with_cuts
                incr cuts [dict get $crossings($net) "$index $pin_index"]
            } else {
                lappend missing [format %.2f [um [expr {([lindex $pin 0] + [lindex $pin 2]) / 2 - $origin_x}]]]
            }
        }
        note [format "%-4s %10.2f %8.2f %7d %10d %6d" $net $centre [um [expr {$y1 - $y0}]] $crossing $with_cuts $cuts]
        if {$crossing == 0} {
            fail [format "%s strap at y %.2f um crosses no TopMetal1 pin of %s" $net $centre $net]
        }
        if {[llength $missing] > 0} {
            fail [format "%s strap at y %.2f um has no TopVia2 on %d of %d pins, x %s" $net $centre \
                [llength $missing] $crossing [join [lrange $missing 0 4] ", "]]
        }
        incr net_cuts $cuts
        incr net_crossed $with_cuts
    }
    set summary [format "%s: %d straps over the block, %d vias, %d TopVia2 cuts on %d crossings" $net $over \
        [llength $vias($net)] $net_cuts $net_crossed]
    if {$over == 0} {
        fail "$net has no strap over the block"
    } elseif {$net_cuts == 0} {
        fail $summary
    } else {
        note "ok   $summary"
    }
}

if {[llength $all_straps] < 2} {
    error "grid_trial: [llength $all_straps] TopMetal2 straps in all"
}
set all_straps [lsort -integer -index 0 $all_straps]
set narrowest [tcl::mathfunc::min {*}[lmap strap $all_straps { expr {[lindex $strap 1] - [lindex $strap 0]} }]]
set closest {}
for {set index 1} {$index < [llength $all_straps]} {incr index} {
    lassign [lindex $all_straps $index-1] low_y0 low_y1 low_x0 low_x1
    lassign [lindex $all_straps $index] high_y0 high_y1 high_x0 high_x1
    set gap [um [expr {$high_y0 - $low_y1}]]
    set run [um [expr {min($low_x1, $high_x1) - max($low_x0, $high_x0)}]]
    set wide [expr {max([um [expr {$low_y1 - $low_y0}]], [um [expr {$high_y1 - $high_y0}]]) > $tm2_wide_width}]
    set rule [expr {$wide && $run > $tm2_wide_run ? $tm2_wide_space : $tm2_min_space}]
    if {$closest eq "" || $gap - $rule < [lindex $closest 0] - [lindex $closest 1]} {
        set closest [list $gap $rule]
    }
}
note ""
set rules [format "TopMetal2 straps at least %.2f um wide (%.2f needed), at least %.2f um apart (%.2f needed)" \
    [um $narrowest] $tm2_min_width {*}$closest]
if {[um $narrowest] < $tm2_min_width || [lindex $closest 0] < [lindex $closest 1]} {
    fail $rules
} else {
    note "ok   $rules"
}
if {[file exists $failed_vias]} {
    set channel [open $failed_vias]
    set failed [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    fail "pdngen could not place $failed vias, listed in $failed_vias"
} else {
    note "ok   pdngen placed every via"
}

# -----------------------------------------------------------------------------
# Grid checker
# -----------------------------------------------------------------------------

note ""
foreach net $nets {
    set error_file $work/power_grid_$net.rpt
    file delete $error_file
    with_output_to_variable messages {
        set status [catch {check_power_grid -net $net -error_file $error_file} result]
    }
    set psm_lines [regexp -all -inline -line {^\[(?:INFO|WARNING|ERROR) PSM-[0-9]+\].*$} $messages]
    if {$status == 0 && [lsearch -regexp $psm_lines "PSM-0040\\\] All shapes on net $net are connected"] >= 0} {
        note "ok   $net: check_power_grid: [join $psm_lines {; }]"
    } else {
        fail "$net: check_power_grid: [join [concat $psm_lines [expr {$status ? [list $result] : {}}]] {; }]"
    }
}

# -----------------------------------------------------------------------------
# Feed points of the drop analysis against the vias
# -----------------------------------------------------------------------------

note ""
set channel [open $feed_file]
set feed_lines [split [read $channel] "\n"]
close $channel
set feed [dict create]
set current ""
set number 0
set point {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
foreach line $feed_lines {
    incr number
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\[power\]\s*$} $line]} {
        continue
    }
    if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)$} $line -> current rest]} {
        dict set feed $current {}
    } elseif {$current eq "" || ![regexp {^\s+(\[.*)$} $line -> rest]} {
        fail "feed $feed_file line $number not read: $line"
        continue
    }
    if {![regexp "^\\s*${point}\\s*(,|\\\])\\s*$" $rest -> layer x y close]} {
        fail "feed $feed_file line $number not read: $line"
        continue
    }
    if {$layer ne "TopMetal1"} {
        fail "feed $feed_file line $number is on $layer, not TopMetal1"
    }
    dict lappend feed $current [list $x $y]
    if {$close eq "\]"} {
        set current ""
    }
}
if {$current ne ""} {
    fail "feed $feed_file: sources.$current is not closed"
}

foreach net $nets {
    if {![dict exists $feed $net]} {
        fail "feed $feed_file has no sources.$net"
        continue
    }
    set points [dict get $feed $net]
    set sites [lmap item $vias($net) {
        list [um [expr {[lindex $item 0] - $origin_x}]] [um [expr {[lindex $item 1] - $origin_y}]] }]
    set hit [lrepeat [llength $sites] 0]
    set astray {}
    foreach feed_point $points {
        lassign $feed_point x y
        set found 0
        set index 0
        foreach site $sites {
            if {abs($x - [lindex $site 0]) <= $feed_tolerance && abs($y - [lindex $site 1]) <= $feed_tolerance} {
                lset hit $index 1
                set found 1
            }
            incr index
        }
        if {!$found} {
            lappend astray "($x, $y)"
        }
    }
    set bare {}
    foreach site $sites flag $hit {
        if {!$flag} {
            lappend bare [format "(%.2f, %.2f)" {*}$site]
        }
    }
    set summary [format "feed %s: %d points, %d on a via within %.2f um; %d vias, %d under a feed point" $net \
        [llength $points] [expr {[llength $points] - [llength $astray]}] $feed_tolerance \
        [llength $sites] [expr {[llength $sites] - [llength $bare]}]]
    if {[llength $points] == 0 || [llength $astray] > 0 || [llength $bare] > 0} {
        fail $summary
        if {[llength $astray] > 0} {
            fail "$net feed points off the vias: [join [lrange $astray 0 4] {, }]"
        }
        if {[llength $bare] > 0} {
            fail "$net vias without a feed point: [join [lrange $bare 0 4] {, }]"
        }
    } else {
        note "ok   $summary"
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

note ""
finish_report $title readback_grid
