# =============================================================================
# domain_hold.tcl : same-edge hold between clk and pclk in capture
# =============================================================================

# Usage, in the layout tool: CORNER=fast SPEF=F.spef OUT=FILE domain_hold.tcl
# Appends one row for each direction: the worst hold path from one domain's
# registers to the other's on the test clock, and the register count of each
# domain. A direction that no path joins stops the report.

source flow/common.tcl

source scripts/signoff_timing.tcl
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
open_signoff_timing domain_hold $corner $spef $mode_sdc(capture)

# -----------------------------------------------------------------------------
# Registers by clock port
# -----------------------------------------------------------------------------

# The tree is followed from each port through buffers, inverters and clock
# gates to the cells that it clocks
proc clocked_cells {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set cells {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::antenna_cell} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {$master ne $::macro_cell && ![string match spare_* [$inst getName]]} {
                lappend cells [$inst getName]
            }
        }
    }
    return [lsort -unique $cells]
}

set domain(clk) [clocked_cells clk]
set domain(pclk) [clocked_cells pclk]

# -----------------------------------------------------------------------------
# Worst hold path each way
# -----------------------------------------------------------------------------

set out [open $::env(OUT) a]
foreach {from to} {pclk clk clk pclk} {
    set paths [find_timing_paths -from [get_cells $domain($from)] -to [get_cells $domain($to)] \
        -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "domain_hold: no path from $from to $to registers"
    }
    set path [lindex $paths 0]
    puts $out [format "%-8s %-4s to %-4s %5d to %5d registers, worst hold %7.3f ns at %s" $corner $from $to \
        [llength $domain($from)] [llength $domain($to)] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $out
puts "domain_hold: $corner done"
