# =============================================================================
# routed_repair.tcl : timing repair on extracted wires, for the ECO stage
# =============================================================================

# The layout tool repairs, routes and extracts in rounds of its own, and takes
# back a round that loses
proc repair_routed {setup_margin hold_margin rcx_rules} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $rcx_rules] \
        -route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5]
}
