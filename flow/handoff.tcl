# =============================================================================
# handoff.tcl : abstract, timing models and views for the chip top
# =============================================================================

# VIEW=model CORNER=slow MODE=func SPEF=F writes one corner's timing model of
# one mode, VIEW=sdc MODE=func one mode's constraints at the grade that GRADE
# gives, and VIEW=abstract the LEF and the netlist; each runs in a session of
# its own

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

# The model writer relates every arc of a clock to the clock's first source
# pin, so tclk of capture, whose sources are both clock ports, would put the
# arcs of the pclk domain on clk. The capture models are written with one
# clock of tclk's period on each port instead, with the same budgets, and the
# chip applies tclk to both pins.
proc split_test_clock {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set edits {}
    lappend edits {create_clock -name tclk -period 40.0 [get_ports {clk pclk}]} \
        "create_clock -name clk  -period 40.0 \[get_ports clk\]\ncreate_clock -name pclk -period 40.0 \[get_ports pclk\]"
    lappend edits {[get_clocks tclk]} {[get_clocks {clk pclk}]}
    lappend edits {array set domain_clock {clk tclk pclk tclk}} {array set domain_clock {clk clk pclk pclk}}
    foreach {limit added} {{-max 10.0} {} {-min 0.0} {-add_delay }} {
        lappend edits "set_input_delay {*}\[at_mean_arrival tclk\] $limit \$scan_enable" \
            "set_input_delay {*}\[at_mean_arrival clk\] $limit $added\$scan_enable\nset_input_delay {*}\[at_mean_arrival pclk\] $limit -add_delay \$scan_enable"
    }
    foreach {old new} $edits {
        if {[string first $old $text] < 0} {
            error "handoff: capture constraints without '$old'"
        }
        set text [string map [list $old $new] $text]
    }
    set split [file rootname $sdc]_split.sdc
    set channel [open $split w]
    puts -nonewline $channel $text
    close $channel
    return $split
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
        set sdc $out/sdc/[file tail $mode_sdc($mode)]
        if {$mode eq "capture"} {
            set sdc [split_test_clock $sdc]
        }
        read_constraints $sdc
        set_propagated_clock [all_clocks]

        # The model is timed on the sign-off command's parasitics of its
        # corner, which carry the corner's capacitance and cut resistances
        set spef $::env(SPEF)
        if {![file isfile $spef]} {
            error "handoff: no sign-off parasitics $spef; run make signoff first"
        }
        read_spef $spef
        set name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${corner}_$mode"}]
        write_timing_model -corner $corner -library_name $name $out/$name.lib
    }
    sdc {
        set mode $::env(MODE)
        open_stage final typical
        set ::clock_tree_built 1
        read_constraints $out/sdc/[file tail $mode_sdc($mode)]
        set_propagated_clock [all_clocks]

        # The 115 MHz grade keeps the names of earlier releases
        set suffix [expr {$grade eq "115" ? "" : "_$grade"}]
        write_sdc $out/${top}_$mode$suffix.sdc
    }
    abstract {
        open_stage final typical
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
        write_verilog $out/$top.v
    }
    default {
        error "handoff: VIEW is model, sdc or abstract"
    }
}
