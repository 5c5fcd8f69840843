# =============================================================================
# eco.tcl : SRAM clock lead and timing repair after routing
# =============================================================================

source flow/common.tcl
use_hook routed_repair

open_stage 10_route {slow fast}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $route_layers
dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $flow_dir/reports
file mkdir $reports

extract_wires
write_summary $reports/11_eco_before.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macro clock lead on extracted wires
# -----------------------------------------------------------------------------

# The tree was balanced on estimated wires, and routing moves the two
# branches apart by up to 0.1 ns, so the clock lead is measured again here
proc root_net {} {
    return [[[[ord::get_db_block] findInst clk_macro_root] findITerm X] getNet]
}

# Takes out the delay buffer next to the root
proc drop_delay_step {} {
    foreach iterm [[root_net] getITerms] {
        set inst [$iterm getInst]
        if {[string match clk_macro_delay* [$inst getName]]} {
            drop_buffer [get_cells [$inst getName]]
            return
        }
    }
    error "eco: no delay buffer left on the macro branch"
}

# Each step is routed and extracted before it is judged
proc reroute_branch {} {
    set block [ord::get_db_block]
    set nets [list [root_net]]
    foreach inst [$block getInsts] {
        if {[string match clk_macro_delay* [$inst getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0
    extract_wires
}

remove_fillers
set lead [smallest_read_lead]
puts [format "eco: smallest read lead %.3f ns on routed wires" $lead]
while {$lead < $macro_lead} {
    global_route -start_incremental
    drop_delay_step
    reroute_branch
    set lead [smallest_read_lead]
    puts [format "eco: smallest read lead %.3f ns after a delay buffer came out" $lead]
}
dict for {name lead} [read_leads] {
    puts [format "eco: %s leads its read registers by %.3f ns" $name $lead]
}
puts [format "eco: the macro branch leads the registers' mean by %.3f ns at the slow corner" [macro_lead]]

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

with_macro_hold_margin {
    repair_routed $routed_setup_margin $hold_margin $rcx_rules
}

# Routing took up to 0.05 ns of the same-edge hold between the domains that
# the global-route repair left, so capture's repair runs again on the
# extracted wires
repair_capture_hold $domain_hold_margin {
    with_macro_hold_margin {
        repair_routed 0.0 $hold_margin $rcx_rules
    }
}

# -----------------------------------------------------------------------------
# Antennas and fill
# -----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $reports/11_eco_antenna.rpt]
puts "eco: $antenna_nets antenna violations"
filler_placement $fill_cells
check_placement -verbose -report_file_name $flow_dir/11_eco_placement.rpt
global_connect

detailed_route -check_only -output_drc $reports/11_eco_drc.rpt
set channel [open $reports/11_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $markers router violations after fill"

set strays [port_diodes_home 0]
if {[llength $strays]} {
    error "eco: antenna diodes off their ports' nets: $strays"
}

save_stage 11_eco

extract_wires
write_summary $reports/11_eco_summary.txt
report_macro_hold $reports/11_eco_macro_hold.txt
