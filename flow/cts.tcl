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

clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew -apply_ndr $cts_ndr
set_propagated_clock [all_clocks]

# The tree builder takes the clock ports' antenna diodes for sinks and hangs
# them on leaf nets; they go back on the port nets
puts "cts: diodes moved back to their ports: [port_diodes_home 1]"

# -----------------------------------------------------------------------------
# Macro branch
# -----------------------------------------------------------------------------

# The branch starts at the clock entry, beside the register tree's root
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set port_box [$clk_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
set root [odb::dbInst_create $block [$db findMaster $macro_root_cell] clk_macro_root]
[$root findITerm A] connect $clk_net
[$root findITerm X] connect $macro_net
$root setLocation $port_x [expr {$port_y + round($macro_root_height * $dbu)}]
$root setPlacementStatus PLACED
global_connect

clock_tree_synthesis -clk_nets clk_macro -buf_list $cts_buffers \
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

# Buffers at the branch root delay the macros until they lead the registers
# by the planned amount; the last one stays only if it brings the clock lead nearer
set lead [macro_lead]
set steps 0
while {$lead > $macro_lead} {
    set buffer [add_delay_step]
    set new_lead [macro_lead]
    puts [format "cts: lead %.3f ns with %d delay buffers" $new_lead [expr {$steps + 1}]]
    if {abs($new_lead - $macro_lead) >= abs($lead - $macro_lead)} {
        drop_buffer $buffer
        estimate_parasitics -placement
        break
    }
    set lead $new_lead
    incr steps
}
puts [format "cts: macro branch leads the registers by %.3f ns at the slow corner, %d delay buffers" \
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

# The port's diode stays on the port net
proc add_pclk_step {} {
    set loads {}
    foreach iterm [[$::pclk_port getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [port_diode_name pclk]} {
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
