# =============================================================================
# scd_w16_config.tcl : layout settings of scd-w16 over scd's
# =============================================================================

source flow/config.tcl

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

set top               scd_w16_top
# The derivative's layout is built for the 130 MHz grade and signed off at
# both, as scd's; a report at the 115 MHz grade takes GRADE=115
set grade             [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 130}]
set grade_sdc         constraints/scd_grade_$grade.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core that 53% gave the release 2.2 netlist, kept as the chip's outline
# for the derivative, so that its pins, gap-row straps and the chip's feed
# points stay where they are for a netlist synthesized at another grade
set core_size         {2366.88 1576.26}
set floorplan_plan    flow/floorplan_rows.tcl

# Macro rows, in um
set macro_cell        RM_IHPSG13_2P_1024x16_c2_bm_bist
set south_band        30.24
set pair_channel      180.0
set end_gap           10.0
set gap_min           50.0
set north_band_min    400.0
set gap_density       30
# One channel, open at the core's edges, with no blockage at its ends; the
# one soft blockage keeps the band of rows under the south row
set channel_mouths    1
# The clk pin and the APB cross the rows in the gap west of column c2
set entry_gap         2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The clk-domain reset reaches 848 loads, up to 2 mm from its synchronizer.
# After placement it gets a tree of 8 loads a cell, grouped by place, in
# four levels from the leaves up, in place of synthesis' and the repair's
# chains of small buffers.
set reset_tree_source u_clk_reset.second_stage
set reset_tree_fanout 8
set reset_tree_cells  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The read registers, which the tree clocks late (below), start and end no
# chain
set chain_end_exclude {u_map.u_chan_c*.read_word* u_comb.u_chan.read_word*}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The macros keep the branch of release 2.2 with its root delay, so their
# port-A and port-B inputs keep their timing. The 1024x16 macro's clock to
# DOUT is about 7.3 ns at slow, so delay buffers in front of each pair
# channel's read clock gate then clock the read registers later, until each
# macro leads them by this much with the registers early and the macro late.
set read_gate_root_delay 1
set read_gate_lead    0.95
set read_gate_step    sg13g2_buf_2
set read_gate_steps_max 12

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Setup slack that the repair on extracted wires keeps at the slow corner at
# 130 MHz, as for scd: routing must leave no path within 0.3 ns of failing,
# and the SRAM reads, which no cell change moves, are the worst paths
set routed_setup_margin 0.30

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The address nets run up to 2 mm into the macros, whose input pins carry
# metal of their own that only the sign-off antenna check counts: the first
# routed layout had one such net at a ratio of 201.2 against 200 there and
# 197.0 in the router's check. One repair round with the margin always runs.
set antenna_rounds_min 1
