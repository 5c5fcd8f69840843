# =============================================================================
# config.tcl : layout settings of scd by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

set threads           4
set top               scd_top
# The layout is built for the 130 MHz grade, and a report at the 115 MHz
# grade takes GRADE=115
set grade             [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 130}]
set grade_sdc         constraints/scd_grade_$grade.sdc
set flow_sdc          constraints/scd_flow.sdc
set mode_sdc(func)    constraints/scd_func.sdc
set mode_sdc(shift)   constraints/scd_shift.sdc
set mode_sdc(capture) constraints/scd_capture.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set utilization       0.53
# The core that 53% gave the first netlist, kept since release 1.0 as the
# chip's outline for the block
set core_size         {2341.44 1561.14}
set aspect            1.5
set site_name         CoreSite
set site_width        0.48
set row_height        3.78
set core_margin_min   11.0
set floorplan_plan    flow/floorplan_columns.tcl

# Macro arrangement, in um from the core's lower left corner
set macro_cell        RM_IHPSG13_2P_512x32_c2_bm_bist
set pair_channel      80.0
set pair_gap          40.0
set column_clearance  100.0
set spine_split       540.0
set macro_halo        10.0
set mouth_depth       40.0
set channel_mouths    6
set corridor_density  20

# Routing tracks on Metal1 to Metal5, and TopMetal1 for the supply straps
set track_pitch_x     0.48
set track_pitch_y     0.42
set top_track_offset  1.64
set top_track_pitch   2.28
set signal_layers     Metal2-Metal5

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3
set history_pin_pitch     3.84
set south_pin_pitch       4.80
set side_pin_pitch        9.66
# Each clock port drives one entry buffer at its pin, added with the tree
set clock_ports           {clk pclk}
set clock_entry_cell      sg13g2_buf_8

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width        0.44
set core_m5_width     1.2
set core_m5_pitch     52.92
set core_m5_offset    1.40
set macro_m5_width    2.0
set macro_m5_pitch    21.0
set macro_m5_offset   5.0
set tm1_width         2.2
set tm1_pitch         75.6
set tm1_offset        13.6

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_flops        {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_chains(clk)  8
set scan_chains(pclk) 1
set scan_first_port(clk)  0
set scan_first_port(pclk) 8
set scan_out_gate     sg13g2_and2_1

# -----------------------------------------------------------------------------
# Placement and repair
# -----------------------------------------------------------------------------

set place_density     0.50
set place_seed        1
set timing_driven     1
set routability_driven 1
set routability_target 0.8
set slew_margin       10
# Slack that area and power recovery after the tree leaves on every path.
# It is kept at 130 MHz: what a path loses from the tree's estimates to the
# routed wires is wire and extraction error, which does not scale with the
# period.
set recover_setup_margin 0.6
set cap_margin        10
set legal_stages      {6_detail}
# Port buffers and input diodes stand within this distance of their pins
set port_cell_reach   25.0

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The lattice pitch keeps 10 um of the reach for the 10 um sampling, the snap
# to rows and sites, and the moves of the logic in later legalization
set spare_stage       4_place
set spare_reach       150.0
set spare_pitch       140.0
set spare_sample      10.0

# One cluster: name, cell, row of the pair, and each pin with its tie net. The
# four ties keep every tie net within the kit's fanout limit of 8.
set spare_cluster {
    sdfrbp_1    sg13g2_sdfrbp_1  0  {CLK lo_a D lo_a SCD lo_a SCE lo_a RESET_B hi_a}
    tielo_a     sg13g2_tielo     0  {L_LO lo_a}
    inv_2_a     sg13g2_inv_2     0  {A lo_a}
    inv_2_b     sg13g2_inv_2     0  {A lo_a}
    xor2_1      sg13g2_xor2_1    0  {A lo_a B lo_a}
    tielo_b     sg13g2_tielo     1  {L_LO lo_b}
    nor2_1_a    sg13g2_nor2_1    1  {A lo_b B lo_b}
    nor2_1_b    sg13g2_nor2_1    1  {A lo_b B lo_b}
    mux2_1      sg13g2_mux2_1    1  {A0 lo_b A1 lo_b S lo_b}
    buf_4       sg13g2_buf_4     1  {A lo_b}
    tiehi_a     sg13g2_tiehi     1  {L_HI hi_a}
    nand2_1_a   sg13g2_nand2_1   1  {A hi_a B hi_a}
    nand2_1_b   sg13g2_nand2_1   1  {A hi_a B hi_a}
    a21oi_1     sg13g2_a21oi_1   1  {A1 hi_a A2 hi_a B1 hi_a}
    tiehi_b     sg13g2_tiehi     1  {L_HI hi_b}
    o21ai_1     sg13g2_o21ai_1   1  {A1 hi_b A2 hi_b B1 hi_b}
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set cts_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size  8
# The tree's report of release 1.3 kept 201 ps back for what legalizing and
# routing add and found that a limit of about 246 ps leaves room; every
# picosecond balanced below that costs clock buffers and wire at 115 MHz
set cts_max_skew      0.25
# The wide spacing rule on upper tree levels took two tracks a net at the
# channel mouths, where a gcell beside a macro has four
set cts_ndr           none
set macro_clock_pins  {A_CLK B_CLK}
# Each macro's clock leads the registers that capture its read data by at
# least this much at the slow corner, which the read cycle at 130 MHz needs
set macro_lead        0.70
set macro_lead_step   sg13g2_buf_8
set macro_root_cell   sg13g2_buf_8
set macro_root_height 30.0
set pclk_delay_step   sg13g2_buf_2
set pclk_root_height  30.0

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------

set hold_margin       0.05
# Setup slack that the repair on extracted wires keeps at the slow corner at
# 130 MHz: routing must leave no path within 0.3 ns of failing. The worst
# paths are the reads at about +0.5 ns, which no cell change moves, and
# 0.80 ns, the margin of 115 MHz, bought 7 ps there for 825 um2 of cells.
set routed_setup_margin 0.30
set macro_hold_margin 0.10
# Same-edge hold between the domains in capture, 0.04 ns above release 1.2's
# smallest margin of 0.128 ns, repaired on global-route estimates and again
# on the extracted wires
set domain_hold_margin 0.17

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set route_layers      Metal2-Metal5
set layer_adjustment  {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set antenna_cell      sg13g2_antennanp
set congestion_rounds 100
set antenna_margin    30
set groute_setup_floor -0.10
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_rounds    3
set antenna_rounds_min 0
