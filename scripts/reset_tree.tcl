# =============================================================================
# reset_tree.tcl : clk-domain reset tree and its recovery and removal
# =============================================================================

# Usage, in the layout tool: STAGE=final SPEF=F.spef CORNER=slow|fast OUT=FILE
# reset_tree.tcl, or a stage of the flow on estimates without SPEF. Mode func.
# RESET_SOURCE names the synchronizer register whose output is the reset.

source flow/common.tcl
source scripts/signoff_timing.tcl

set stage $::env(STAGE)
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set source_name [expr {[info exists ::env(RESET_SOURCE)] ? $::env(RESET_SOURCE) : "u_clk_reset.second_stage"}]
if {$stage eq "final"} {
    open_signoff_timing reset_tree $corner $spef $mode_sdc(func)
    set parasitics "sign-off's, $spef"
} else {
    set parasitics [open_stage_timing reset_tree $stage $corner $mode_sdc(func)]
}

# -----------------------------------------------------------------------------
# Tree from the synchronizer
# -----------------------------------------------------------------------------

set sources [get_cells -quiet -hierarchical "${source_name}*" -filter "is_sequential == 1"]
if {[llength $sources] != 1} {
    error "reset_tree: [llength $sources] registers named $source_name*, one expected"
}
set source [lindex $sources 0]
set source_pin [get_pins -of_objects $source -filter "direction == output"]
if {[llength $source_pin] != 1} {
    error "reset_tree: [get_full_name $source] has [llength $source_pin] outputs"
}

# Buffers, inverters and the test bypass multiplexer carry the reset on; a
# register's asynchronous reset pin ends a branch, and any other load is logic
set tree_cells {}
set fanouts {}
set leaves {}
set leaf_depth [dict create]
set logic_loads 0
set nets [list [list [get_nets -of_objects $source_pin] 0]]
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    if {[dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach load $loads {
        set cell [get_property $load instance]
        set lib_pin [get_property $load lib_pin_name]
        set ref [get_property $cell ref_name]
        if {[get_property $cell is_sequential] && $lib_pin eq "RESET_B"} {
            lappend leaves $load
            dict incr leaf_depth $depth
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match sg13g2_mux2_* $ref]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set output_net [get_nets -of_objects $output]
            lappend tree_cells $cell
            lappend fanouts [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]]
            lappend nets [list $output_net [expr {$depth + 1}]]
        } else {
            incr logic_loads
        }
    }
}
if {[llength $leaves] == 0} {
    error "reset_tree: no register reset pin behind [get_full_name $source_pin]"
}

set masters [dict create]
foreach cell $tree_cells {
    dict incr masters [get_property $cell ref_name]
}
set source_fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $source_pin] -filter "direction == input"]]

# -----------------------------------------------------------------------------
# Worst recovery and removal
# -----------------------------------------------------------------------------

# The worst path to the reset pins for one check: its slack, endpoint, cells
# from the synchronizer's clock pin and delay from its output
proc worst_reset_path {delay} {
    set paths [find_timing_paths -from $::source_pin -to $::leaves -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
        error "reset_tree: no [expr {$delay eq "max" ? "recovery" : "removal"}] path from [get_full_name $::source_pin]"
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set stages 0
    foreach point $points {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr stages
        }
    }
    set delay_ns [expr {[get_property $path arrival] - [get_property [lindex $points 0] arrival]}]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $stages $delay_ns]
}
set recovery [worst_reset_path max]
set removal [worst_reset_path min]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open $::env(OUT) a]
puts $out [format "\ncorner %s: %s, grade %s (clk %.3f ns), parasitics %s" $corner $flow_dir/$stage.odb \
    $grade [get_property [get_clocks clk] period] $parasitics]
puts $out [format "  source %s, fan-out %d" [get_full_name $source_pin] $source_fanout]
if {[llength $tree_cells]} {
    set total 0
    foreach fanout $fanouts {
        incr total $fanout
    }
    set master_counts [lmap master [lsort [dict keys $masters]] { format "%d %s" [dict get $masters $master] $master }]
    puts $out [format "  tree cells %d (%s), fan-out per cell %d to %d, mean %.1f" [llength $tree_cells] \
        [join $master_counts {, }] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
        [expr {double($total) / [llength $fanouts]}]]
} else {
    puts $out "  tree cells 0"
}
puts $out [format "  reset pins %d, other loads %d, depth in cells %s" [llength $leaves] $logic_loads \
    [join [lmap depth [lsort -integer [dict keys $leaf_depth]] { set x "$depth:[dict get $leaf_depth $depth]" }] " "]]
foreach {check worst} [list recovery $recovery removal $removal] {
    lassign $worst slack endpoint stages delay_ns
    puts $out [format "  worst %s %.3f ns to %s: %d cells from the synchronizer's clock pin, %.3f ns from its output" \
        $check $slack $endpoint $stages $delay_ns]
}
close $out
puts "reset_tree: $corner, [llength $leaves] reset pins, [llength $tree_cells] tree cells"
