# =============================================================================
# extraction.tcl : routed parasitics handed to the timer
# =============================================================================

# Without -for_timing the layout tool keeps the extracted parasitics for
# write_spef alone, and the timer goes on with wires of no capacitance
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
