# =============================================================================
# idle_power.tcl : standard-cell power of the busy and idle windows
# =============================================================================

source flow/common.tcl
source scripts/saif_activity.tcl

set stage $::env(STAGE)
set scope $::env(SAIF_SCOPE)
open_stage $stage typical
read_constraints $mode_sdc(func)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A SPEF given from outside comes first, then an extraction of a routed
# database, then estimates from placement
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "POWER parasitics read from $::env(SPEF)"
} elseif {$wired > 0.9 * [llength [$block getNets]]} {
    set spef $::env(REPORTS)/$stage.spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
    puts "POWER parasitics extracted from the routed layout with the kit's rules"
} else {
    estimate_parasitics -placement
    puts "POWER parasitics estimated from placement"
}

# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------

set pins [get_pins -hierarchical *]

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups
foreach window {busy idle} {
    read_saif -scope $scope $::env(SAIF_[string toupper $window])

    set annotated [saif_annotated $pins]

    set power [sta::design_power [sta::cmd_corner]]
    if {[llength $power] != 24} {
        error "idle_power: power of [llength $power] values, not 24"
    }
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    puts [format "POWER %s std_cell_mw %.4f macro_mw %.4f annotated %d pins %d" $window \
        [expr {($total - $macro - $pad) * 1e3}] [expr {$macro * 1e3}] $annotated [llength $pins]]

    report_power > $::env(REPORTS)/power_$window.rpt
}
