# =============================================================================
# clock_skew.tcl : skew and insertion delay of each clock
# =============================================================================

# Usage, in the layout tool: MODE=func CORNER=slow [SPEF=F.spef] OUT=ROWS clock_skew.tcl
# Appends one row to OUT for each clock and one for the clk staging
# registers. Without SPEF the wires are extracted here.

source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
open_stage final [list $corner]
set ::clock_tree_built 1
read_constraints $mode_sdc($mode)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file isfile $::env(SPEF)]} {
        error "clock_skew: no parasitics file $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set source spef
} else {
    extract_wires
    set source extracted
}

# -----------------------------------------------------------------------------
# Arrivals at the register clock pins
# -----------------------------------------------------------------------------

proc arrivals {pins property} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "clock_skew: no arrival at [get_full_name $pin]"
        }
        lappend values $value
    }
    return $values
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Each clock's registers, and the clk staging registers, which take pclk's
# shadow registers in capture
set groups [dict create]
foreach clock {clk pclk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        error "clock_skew: mode $mode has no clock $clock"
    }
    dict set groups $clock [all_registers -clock $clock -edge_triggered -clock_pins]
}
dict set groups staging [get_pins -of_objects [get_cells u_apb.stg_*] -filter "name == CLK"]

set out [open $::env(OUT) a]
dict for {group pins} $groups {
    set registers {}
    set macros {}
    foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_cell} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} {
        error "clock_skew: no registers in group $group in mode $mode"
    }
    set late [arrivals $registers arrival_max_rise]
    set first [tcl::mathfunc::min {*}$late]
    set last [tcl::mathfunc::max {*}$late]
    set macro_mean [expr {[llength $macros] ? [format %.3f [mean [arrivals $macros arrival_max_rise]]] : "-"}]
    puts $out [format "%-7s %-6s %-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8s" $group $mode $corner $source \
        [llength $registers] $first [mean $late] $last [expr {$last - $first}] $macro_mean]
}
close $out
