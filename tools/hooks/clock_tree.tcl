# =============================================================================
# clock_tree.tcl : clock trees balanced without skew on purpose
# =============================================================================

# The layout tool spends skew on data paths unless it builds the tree without
# looking at them, and each picosecond of that skew is paid in hold buffers
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -no_timing
}
