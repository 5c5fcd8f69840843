# =============================================================================
# scd_compact_config.tcl : layout settings of scd-compact over scd's
# =============================================================================

source flow/config.tcl

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# The compact layout is built for the 130 MHz grade and signed off at both,
# as scd's; a report at the 115 MHz grade takes GRADE=115
set grade             [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 130}]
set grade_sdc         constraints/scd_grade_$grade.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The chip's outline for this form of the block: 60% starting utilization,
# with the core from the first netlist
set utilization       0.60
unset core_size
set floorplan_plan    flow/floorplan_compact.tcl

# Two columns of five macros at the west and east core edges, in um
set comb_gap          40.0
# The combiner banks stand alone, one at the north end of each column
set lone_banks        {comb}
# Four channel mouths, and the band of rows along the south pins
set channel_mouths    5
# The video pins stand in the north strips, 117.79 um of rows, at the
# widest pitch of Metal3 tracks that holds all twenty there
set side_pin_pitch    5.88
# Rows along an edge that the port cells of its pins take
set port_band_rows    4
# Corridors of limited density at the carrier 1 and 3 channel mouths and at
# the west strip's corner into the spine
set corridor_width    80.0
set corridor_margin   40.0

# Each region's density limit in percent and the units placed in it. The
# limits take the synthesized area of the units grown by region_growth, the
# ratio of scd's routed cell area to its synthesized area less the spares.
set region_growth     1.35
set region_plan(south_spine) {50}
set region_plan(north_spine) {65}
set region_plan(west_strip)  {50 intake}
set region_plan(east_strip)  {50 integ.vid_out}
set region_plan(west_column) {40}
set region_plan(east_column) {40}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The read registers, which the tree clocks late (below), start and end no
# chain
set chain_end_exclude {u_map.u_chan_c*.read_word* u_comb.u_chan.read_word*}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Each macro leads its read registers by this much at the slow corner with
# the registers early and the macro late, from delay buffers in front of
# the registers' clock gate
set read_gate_lead    0.85
set read_gate_step    sg13g2_buf_2
set read_gate_steps_max 12

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------

# Setup slack that the repair on extracted wires keeps at the slow corner at
# 130 MHz, as for scd: routing must leave no path within 0.3 ns of failing,
# and the SRAM reads, which no cell change moves, are the worst paths
set routed_setup_margin 0.30

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Metal5 carries no cell pins, and over the columns only the macro grid's
# straps, so the router keeps 15% of it back instead of 30%. The west strip's
# mouth above u_comb_b0, where the bank's pin nets, the intake's outputs and
# the strip's clock branches turn into the spine, needs those tracks.
set layer_adjustment  {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.15}
