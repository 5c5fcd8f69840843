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

build_clock_tree -clk_nets clk_macro -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr $cts_ndr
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

# Each macro's lead over its read registers as the setup check takes it,
# the registers early and the macro late, by the clock gate of the registers
proc gate_leads {} {
    set leads [dict create]
    foreach macro [get_cells -hier -filter "ref_name == $::macro_cell"] {
        set name [get_full_name $macro]
        set launch [get_property [get_pins $name/A_CLK] arrival_max_rise]
        foreach path [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint_clock_pin]
            if {$pin eq ""} {
                continue
            }
            set gate [clock_gate_of [get_full_name $pin]]
            if {$gate eq ""} {
                error "cts: the read register [get_full_name $pin] of $name has no clock gate"
            }
            set lead [expr {[get_property $pin arrival_min_rise] - $launch}]
            if {![dict exists $leads $gate] || $lead < [dict get $leads $gate]} {
                dict set leads $gate $lead
            }
        }
    }
    return $leads
}

# A level that clocks its read registers late from their gates keeps the
# macros' branch without the root delay, unless its settings ask for both
if {[info exists read_gate_lead] && ![info exists read_gate_root_delay]} {
    set steps 0
} else {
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
}

if {[info exists read_gate_lead]} {
    # Each pair channel's read registers sit behind a clock gate of their
    # own. Buffers between the register tree and that gate clock them later
    # until every macro that they read leads them by read_gate_lead, the
    # registers early and the macro late. The read registers' only other
    # paths are the copies into E4, which keep well over a nanosecond, and
    # the macros' own inputs keep the branch as built.
    dict for {gate lead} [gate_leads] {
        set gate_steps 0
        while {$lead < $read_gate_lead} {
            if {$gate_steps == $read_gate_steps_max} {
                error [format "cts: %s leads by %.3f ns after %d delay buffers" $gate $lead $gate_steps]
            }
            set location [lmap value [[[ord::get_db_block] findInst $gate] getLocation] {
                expr {double($value) / $dbu}
            }]
            insert_buffer -buffer_cell $read_gate_step -load_pins [get_pins $gate/CLK] \
                -buffer_name [string map {. _} $gate]_delay -net_name [string map {. _} $gate]_delay \
                -location $location
            estimate_parasitics -placement
            incr gate_steps
            set lead [dict get [gate_leads] $gate]
        }
        puts [format "cts: %s clocks its read registers %.3f ns after the macros with %d delay buffers" \
            $gate $lead $gate_steps]
    }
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
