# =============================================================================
# macro_hold.tcl : hold at the SRAM inputs on sign-off's parasitics
# =============================================================================

# Usage, in the layout tool: SPEF_DIR=DIR OUT=TABLE macro_hold.tcl
# One session holds both corners, each with the sign-off command's SPEF of
# its own corner, read by read_spef -corner.

source flow/common.tcl

open_stage final {slow fast}
set ::clock_tree_built 1
read_constraints $mode_sdc(func)
set_propagated_clock [all_clocks]

foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(SPEF_DIR)/$file.spef
    if {![file isfile $spef]} {
        error "macro_hold: no parasitics file $spef"
    }
    read_spef -corner $corner $spef
}

report_macro_hold $::env(OUT)
