.. ============================================================================
.. first_placement.rst : first layout of the full RTL to detailed placement
.. ============================================================================

=====================================
Run record: first placement of scd
=====================================

1. Run
======

The flow ran from synthesis to detailed placement at ``STAT_COUNT`` 8 from a
clean clone of commit 13e55f5 (last RTL commit 85357f0), with four threads.
Clocks are ideal and parasitics are estimated from placement, so slack is
read against the specification's period with 5% derates and the setup
uncertainty, before any clock tree.

2. Floorplan
============

The core was sized from the synthesized cells (311,630 um2) and the ten
macros (1,506,501 um2) at 53% and 3:2. The table below gives the outline.

============================ ========================
Figure                       Value
============================ ========================
Die                          2,299.20 x 1,542.24 um
Core                         2,268.48 x 1,512.00 um
Starting utilization         53.01%
Width the macros need        2,256.47 um
Combiner pair to each column 106.0 um
Scan flip-flops              3,824 in 9 chains (8 of 440 or 441 in clk, 1 of 294 in pclk)
Cell area after repair       400,901 um2
============================ ========================

3. Timing
=========

The worst setup paths are the read cycles, E2 to E3, from each macro's clock
through DOUT, the bank multiplexer and the read register in the pair's
channel, with three cells of logic. The table below lists the tightest
register groups and the integrator's rank stages, from the report stage's
table.

=========================== ============ ======= =====================================
Registers                   Slack (ns)   Depth   Worst startpoint
=========================== ============ ======= =====================================
u_comb u_chan (E3)          0.767        3       u_comb_b0.u_macro/A_DOUT[6]
u_map u_chan_c2 (E3)        0.865        3       u_map_c2_b0.u_macro/A_DOUT[6]
u_map u_chan_c1 (E3)        0.879        3       u_map_c1_b1.u_macro/A_DOUT[6]
u_map e6                    0.920        36      u_map.e5_deviation[0]
u_comb e8                   0.983        33      u_map.e7_carrier[0]
u_map e7                    1.017        34      u_map.e6_exponent[2]
u_integ e11                 2.830        12      u_integ.e10_value[2]
u_integ e12                 3.750        11      u_integ.u_hist_out.spare_valid
u_integ e13                 2.286        13      u_integ.act_rank[35]
u_integ e14                 1.673        23      u_integ.e13_stat[48]
=========================== ============ ======= =====================================

The read-cycle margin of 0.77 to 0.92 ns is what the specification's budget
expects without the macro clock lead (about 0.6 ns). Every other stage has at
least 0.9 ns. Setup at the slow corner has no failing endpoint (WNS +0.767 ns,
TNS 0).

Hold reads -0.420 ns at the slow corner and -0.170 ns at the fast one, all on
the macros' B_DIN inputs, whose hold time is about 1 ns. This is the deficit
that the macro clock lead and hold repair after the clock tree are planned to
close, so it is not repaired here.

4. Other sizes
==============

The same flow at ``STAT_COUNT`` 12 and 17 gave the figures in the table below.

=========== ========================== ============ =========== ===============
STAT_COUNT  Core (um)                  Setup WNS    Hold WNS    Cell area
                                       slow (ns)    slow (ns)   (um2)
=========== ========================== ============ =========== ===============
8           2,268.48 x 1,512.00        +0.767       -0.420      400,901
12          2,298.72 x 1,530.90        +0.799       -0.369      461,796
17          2,341.44 x 1,561.14        +0.794       -0.410      542,785
=========== ========================== ============ =========== ===============

5. Checks
=========

All CI pieces passed on this layout. Each check was also run once on a bad
input, and failed as the table below shows.

=============================== ============================================ ========
Check                           Bad input                                    Result
=============================== ============================================ ========
Flow, constraints               a port name misspelled in the shared file    fails
Flow, unconstrained endpoints   output delays of vid_out removed             fails, 19
Flow, macros and supplies       a combiner macro moved off grid onto its     fails, 3
                                pair, one cell's VDD pin cut
Flow, grid                      full grid check before legalization          fails
Floorplan                       a macro turned by 90 degrees (part of CI)    fails
Withdrawn macro                 a library list that names it                 fails
Equivalence                     reference at another STAT_COUNT              fails
=============================== ============================================ ========

6. Not checked
==============

A trial global route outside the flow ended with no overflow, using 8.7% of
the routing resources; its tightest spot (119%) is at the east mouth of the
combiner channel. No clock tree, detailed route, DRC, IR drop or power was
run. The placer put the intake near the combiner rather than at the west of
the north band, which timing allows; no region holds the units to their
planned areas.
