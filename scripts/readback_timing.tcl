# =============================================================================
# readback_timing.tcl : port slacks of the block, flat or as its model
# =============================================================================
#
# Usage: VIEW=flat or model, CORNER=slow or fast, MODE=func, shift or capture,
# HANDOFF_DIR, WORK_DIR, run by the layout tool; writes
# WORK_DIR/slack_VIEW_CORNER_MODE.txt

source flow/common.tcl

set view $::env(VIEW)
set corner $::env(CORNER)
set mode $::env(MODE)
set lib [expr {$mode eq "func" ? "${top}_$corner.lib" : "${top}_${corner}_$mode.lib"}]
set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
file mkdir $work

# -----------------------------------------------------------------------------
# Boundary constraints
# -----------------------------------------------------------------------------

# The hand-off SDC counts port delays from a register's clock pin inside the
# block, which the model does not have. Both views take the delays from the
# clock port instead, so a difference in slack is a difference in the arcs.
set channel [open $handoff/${top}_$mode.sdc]
set sdc [read $channel]
close $channel
set pins_removed [regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $sdc {} sdc]
regsub -all -line {^current_design\s.*$} $sdc {} sdc
set boundary $work/boundary_$mode.sdc
set channel [open $boundary w]
puts -nonewline $channel $sdc
close $channel
puts "readback_timing: $pins_removed reference pins taken out of the port delays"

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

switch $view {
    flat {
        open_stage final [list $corner]
        set spef $handoff/${top}_$corner.spef
        with_output_to_variable messages { read_spef $spef }
        puts -nonewline $messages
        if {[regexp {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
            error "readback_timing: $spef gave warnings"
        }
    }
    model {
        # A wrapper with the block's ports, the block a cell of its Liberty
        set channel [open $handoff/$top.v]
        set ports {}
        set declarations {}
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
                lappend ports $name
                lappend declarations "  $direction $range$name;"
            } elseif {[regexp {^\s*wire\s} $line]} {
                break
            }
        }
        close $channel
        set wrapper $work/${top}_wrap.v
        set channel [open $wrapper w]
        puts $channel "module ${top}_wrap ([join $ports {, }]);"
        puts $channel [join $declarations "\n"]
        puts $channel "  $top u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
        puts $channel "endmodule"
        close $channel

        read_lef $::tech_lef
        read_lef $handoff/$top.lef
        define_corners $corner
        read_liberty -corner $corner $handoff/$lib
        read_verilog $wrapper
        link_design ${top}_wrap
    }
    default {
        error "readback_timing: VIEW is flat or model"
    }
}

with_output_to_variable messages { read_sdc $boundary }
puts -nonewline $messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    error "readback_timing: the boundary constraints gave warnings"
}

# -----------------------------------------------------------------------------
# Slack by port
# -----------------------------------------------------------------------------

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return untimed
    }
    return [format %.4f $value]
}

# The test clock of capture has both clock ports for sources
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table_file $work/slack_${view}_${corner}_$mode.txt
set table [open $table_file w]
puts $table [format "%-22s %-6s %10s %10s" port dir setup hold]
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} {
        continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
        continue
    }
    set setup [slack_text [get_property $object slack_max]]
    set hold [slack_text [get_property $object slack_min]]
    if {$setup ne "untimed" || $hold ne "untimed"} {
        incr timed
    }
    puts $table [format "%-22s %-6s %10s %10s" $port $direction $setup $hold]
}
close $table
puts "readback_timing: $view $corner $mode, $timed ports timed, table in $table_file"
