# =============================================================================
# handoff.tcl : abstract, timing models and views for the chip top
# =============================================================================

# VIEW=model CORNER=slow MODE=func SPEF=F writes one corner's timing model of
# one mode, VIEW=sdc MODE=func one mode's constraints, and VIEW=abstract the
# LEF and the netlist; each runs in a session of its own

source flow/common.tcl

set out $::env(HANDOFF_DIR)
file mkdir $out/sdc

# -----------------------------------------------------------------------------
# Constraints without the driving cells
# -----------------------------------------------------------------------------

# The top gives the real drivers, and a driving cell from the slow library
# would be counted into every arc of the models
foreach sdc [glob constraints/scd_*.sdc] {
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set channel [open $out/sdc/[file tail $sdc] w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

switch $::env(VIEW) {
    model {
        set corner $::env(CORNER)
        set mode $::env(MODE)
        open_stage final [list $corner]
        set ::clock_tree_built 1
        read_constraints $out/sdc/[file tail $mode_sdc($mode)]
        set_propagated_clock [all_clocks]

        # The model is timed on the sign-off command's parasitics of its
        # corner, which carry the corner's capacitance and cut resistances
        set spef $::env(SPEF)
        if {![file isfile $spef]} {
            error "handoff: no sign-off parasitics $spef; run make signoff first"
        }
        read_spef $spef
        set name [expr {$mode eq "func" ? "scd_top_$corner" : "scd_top_${corner}_$mode"}]
        write_timing_model -corner $corner -library_name $name $out/$name.lib
    }
    sdc {
        set mode $::env(MODE)
        open_stage final typical
        set ::clock_tree_built 1
        read_constraints $out/sdc/[file tail $mode_sdc($mode)]
        set_propagated_clock [all_clocks]
        write_sdc $out/scd_top_$mode.sdc
    }
    abstract {
        open_stage final typical
        write_abstract_lef -bloat_occupied_layers $out/scd_top.lef
        write_verilog $out/scd_top.v
    }
    default {
        error "handoff: VIEW is model, sdc or abstract"
    }
}
