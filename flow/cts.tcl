# =============================================================================
# cts.tcl : register clock trees and the SRAM clock branch
# =============================================================================

source flow/common.tcl

open_stage 6_detail slow
read_constraints $flow_sdc
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macro clock pins off the register tree
# -----------------------------------------------------------------------------

# The SRAM clock pins are taken off clk before the tree is built, so the tree
# builder balances the registers alone; they get their own branch below
set macro_net [odb::dbNet_create $block clk_macro]
$macro_net setSigType CLOCK
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $macro_net
        lappend macro_pins "[$inst getName]/$pin"
    }
}
puts "cts: [llength $macro_pins] macro clock pins on their own branch"

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------

use_hook clock_tree
build_clock_tree -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew -apply_ndr $cts_ndr
set_propagated_clock [all_clocks]

# The tree builder takes the clock ports' antenna diodes for sinks and hangs
# them on leaf nets; they go back on the port nets
puts "cts: diodes moved back to their ports: [port_diodes_home 1]"

# -----------------------------------------------------------------------------
# Clock entry
# -----------------------------------------------------------------------------

# The free site in a row nearest the point, within the reach, or nothing
proc free_site_near {x y width reach} {
    set block [ord::get_db_block]
    set near [expr {$reach + 50 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x - $near && [$box xMin] < $x + $near &&
            [$box yMax] > $y - $near && [$box yMin] < $y + $near} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set bottom [$box yMin]
        set top [$box yMax]
        set dy [expr {abs(($bottom + $top) / 2 - $y)}]
        if {$dy > $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set wanted [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
        for {set step 0} {$step * $site + $dy <= $reach} {incr step} {
            set found {}
            foreach left [list [expr {$wanted - $step * $site}] [expr {$wanted + $step * $site}]] {
                if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                    continue
                }
                set free 1
                foreach other $boxes {
                    lassign $other x0 y0 x1 y1
                    if {$x0 < $left + $width && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $left
                    break
                }
            }
            if {$found ne ""} {
                set distance [expr {abs($found + $width / 2 - $x) + $dy}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $found $bottom [$row getOrient]]
                }
                break
            }
        }
    }
    return $best
}

# Each clock pin drives one buffer beside it, so the chip's clock driver sees
# that buffer and a short wire instead of the wire to the tree's root. The
# register tree, the macro branch and pclk's delay all start at it.
set entry_reach [expr {round($port_cell_reach * $dbu)}]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [port_diode_name $port]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set buffer [insert_buffer -buffer_cell $clock_entry_cell -load_pins [get_pins $loads] \
        -buffer_name ${port}_entry -net_name ${port}_entry \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]]

    # The tool numbers the names that it is given; the entry keeps the plain one
    set entry [$block findInst [get_full_name $buffer]]
    $entry rename ${port}_entry
    [[$entry findITerm X] getNet] rename ${port}_entry_net
    set site [free_site_near $pin_x $pin_y [[$entry getMaster] getWidth] $entry_reach]
    if {$site eq ""} {
        error "cts: no free site within $port_cell_reach um of pin $port for its entry buffer"
    }
    lassign $site distance x y orient
    $entry setOrient $orient
    $entry setLocation $x $y
    $entry setPlacementStatus FIRM
    $entry setDoNotTouch 1
    puts [format "cts: %s entry buffer %.1f um from its pin" $port [expr {double($distance) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Macro branch
# -----------------------------------------------------------------------------

# The branch starts at the clock entry buffer, beside the register tree's root
set clk_port [$block findBTerm clk]
set clk_net [[[$block findInst clk_entry] findITerm X] getNet]
set port_box [$clk_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
set root [odb::dbInst_create $block [$db findMaster $macro_root_cell] clk_macro_root]
[$root findITerm A] connect $clk_net
[$root findITerm X] connect $macro_net
$root setLocation $port_x [expr {$port_y + round($macro_root_height * $dbu)}]
$root setPlacementStatus PLACED
global_connect

# A clock buffer at a point in um, from one net to another
proc add_branch_buffer {name cell input output x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Repeaters every macro_repeater_pitch along a path of straight runs,
# {x y x y ...} in um, from a net at its first point; returns the net at its
# last point
proc add_branch_run {name input points} {
    set block [ord::get_db_block]
    set length 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set steps [expr {int(ceil($length / $::macro_repeater_pitch)) - 1}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        # The point at this share of the path's length
        set left [expr {$length * $step / ($steps + 1)}]
        foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
            set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $run} {
                set fraction [expr {$run > 0 ? $left / $run : 0.0}]
                set x [expr {$x0 + ($x1 - $x0) * $fraction}]
                set y [expr {$y0 + ($y1 - $y0) * $fraction}]
                break
            }
            set left [expr {$left - $run}]
        }
        set output [odb::dbNet_create $block ${name}_$step]
        $output setSigType CLOCK
        add_branch_buffer ${name}_$step $::macro_repeater_cell $net $output $x $y
        set net $output
    }
    return $net
}

if {$macro_branch eq "tree"} {
    build_clock_tree -clk_nets clk_macro -buf_list $cts_buffers \
        -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr $cts_ndr
} else {
    # Columns: a repeated trunk from the root along the south edge to each
    # macro column's inner edge and up that edge, and from the trunk a
    # repeated run to one leaf beside each group of clock pins that stand
    # within macro_leaf_reach of each other, such as a pair's pins in its
    # channel. The macros' clock paths are kept as fast as the wire allows,
    # so that the part of each that its read registers do not share is
    # short and the lead survives the derates.
    set core [$block getCoreArea]
    set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set root_x [expr {double($port_x) / $dbu}]
    set root_y [expr {double($port_y) / $dbu + $macro_root_height}]
    set columns [dict create]
    foreach pin $macro_pins {
        lassign [split $pin /] inst_name pin_name
        set inst [$block findInst $inst_name]
        lassign [pin_centre [$inst findITerm $pin_name]] x y
        set box [$inst getBBox]
        set side [expr {$x < $core_middle ? "west" : "east"}]
        set inner [expr {double($side eq "west" ? [$box xMax] : [$box xMin]) / $dbu}]
        dict lappend columns $side [list $inst_name $pin_name $x $y $inner]
    }
    set leaf_count 0
    dict for {side pins} $columns {
        set inner [lindex $pins 0 4]
        set trunk_x [expr {$side eq "west" ? $inner + $macro_branch_offset : $inner - $macro_branch_offset}]

        # Leaf groups, by the pins' height in the column
        set groups {}
        foreach pin [lsort -real -index 3 $pins] {
            if {[llength $groups] && [lindex $pin 3] - [lindex $groups end end 3] <= $macro_leaf_reach} {
                lset groups end [concat [lindex $groups end] [list $pin]]
            } else {
                lappend groups [list $pin]
            }
        }

        # A hub at the column's south corner, and from it a repeated run up
        # the column's inner edge and across to each leaf
        set hub_net [odb::dbNet_create $block clk_macro_$side]
        $hub_net setSigType CLOCK
        set run_net [add_branch_run clk_macro_${side}_south $macro_net [list $root_x $root_y $trunk_x $root_y]]
        add_branch_buffer clk_macro_$side $macro_repeater_cell $run_net $hub_net $trunk_x $root_y
        foreach group $groups {
            set xs [lmap pin $group { lindex $pin 2 }]
            set ys [lmap pin $group { lindex $pin 3 }]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
            set leaf_net [odb::dbNet_create $block clk_macro_leaf_$leaf_count]
            $leaf_net setSigType CLOCK
            set run_net [add_branch_run clk_macro_run_$leaf_count $hub_net [list $trunk_x $root_y $trunk_x $y $x $y]]
            add_branch_buffer clk_macro_leaf_$leaf_count $macro_leaf_cell $run_net $leaf_net $x $y
            foreach pin $group {
                set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            puts [format "cts: %s column leaf %d at %.0f %.0f drives %d macro clock pins" $side $leaf_count $x $y \
                [llength $group]]
            incr leaf_count
        }
    }
    global_connect
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc add_delay_step {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set root_net [[$::root findITerm X] getNet]
    set buffer [insert_buffer -buffer_cell $::macro_lead_step -net [$root_net getName] \
        -buffer_name clk_macro_delay -net_name clk_macro_delay \
        -location [list [expr {double($::port_x) / $dbu}] [expr {double($::port_y) / $dbu + $::macro_root_height}]]]
    estimate_parasitics -placement
    return $buffer
}

# Buffers at the branch root delay the macros for as long as every macro
# still leads the registers that capture its read data by the planned
# amount. The read cycle rests on each macro's own lead, not on the mean.
set lead [smallest_read_lead]
if {$lead < $macro_lead} {
    error [format "cts: a macro leads its read registers by %.3f ns with no delay buffer" $lead]
}
set steps 0
while 1 {
    set buffer [add_delay_step]
    set new_lead [smallest_read_lead]
    puts [format "cts: smallest read lead %.3f ns with %d delay buffers" $new_lead [expr {$steps + 1}]]
    if {$new_lead < $macro_lead} {
        drop_buffer $buffer
        estimate_parasitics -placement
        break
    }
    incr steps
}
dict for {name lead} [read_leads] {
    puts [format "cts: %s leads its read registers by %.3f ns" $name $lead]
}
puts [format "cts: macro branch leads the registers' mean by %.3f ns at the slow corner, %d delay buffers" \
    [macro_lead] $steps]

# -----------------------------------------------------------------------------
# pclk insertion delay
# -----------------------------------------------------------------------------

# In test capture both clock ports are driven from the tester's one clock, and
# pclk's shorter tree would clock its registers ahead of clk's. Buffers between
# the pclk port and its tree bring pclk's mean arrival to clk's. Functional
# timing does not change, since the crossings are timed without clock latency
# and each domain's port budgets count from its own mean arrival.
set pclk_port [$block findBTerm pclk]
set pclk_box [$pclk_port getBBox]
set pclk_location [list [expr {double([$pclk_box xMin] + [$pclk_box xMax]) / 2 / $dbu}] \
    [expr {double([$pclk_box yMax]) / $dbu + $pclk_root_height}]]

# Each step goes between the entry buffer and the tree
proc add_pclk_step {} {
    set entry_net [[[[ord::get_db_block] findInst pclk_entry] findITerm X] getNet]
    set loads {}
    foreach iterm [$entry_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set buffer [insert_buffer -buffer_cell $::pclk_delay_step -load_pins [get_pins $loads] \
        -buffer_name pclk_delay -net_name pclk_delay -location $::pclk_location]
    estimate_parasitics -placement
    return $buffer
}

# The last buffer stays only if it brings the two means nearer
set lead [pclk_lead]
set steps 0
while {$lead > 0} {
    set buffer [add_pclk_step]
    set new_lead [pclk_lead]
    puts [format "cts: pclk %.3f ns ahead of clk with %d delay buffers" $new_lead [expr {$steps + 1}]]
    if {abs($new_lead) >= abs($lead)} {
        drop_buffer $buffer
        estimate_parasitics -placement
        break
    }
    set lead $new_lead
    incr steps
}
puts [format "cts: pclk registers %.3f ns ahead of clk's at the slow corner, %d delay buffers" \
    [pclk_lead] $steps]

# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------

# The tree builder stops on a dont_touch flop (ODB-0370), so the spare flops
# are protected only now that the trees stand
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] in $scan_flops} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flops set dont_touch"

# -----------------------------------------------------------------------------
# Legalize and save
# -----------------------------------------------------------------------------

detailed_placement
global_connect
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns

save_stage 7_cts
