# =============================================================================
# hold_repair.tcl : hold repair to the margin and no further
# =============================================================================

# By default the layout tool also pads ends that meet the margin narrowly,
# and every later stage pads again on its own estimates
proc repair_hold_to_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
