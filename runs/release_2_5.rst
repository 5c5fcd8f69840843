.. ============================================================================
.. release_2_5.rst : release 2.5, scd-w16 at the 130 MHz grade
.. ============================================================================

=========================================================
Run record: release 2.5, scd-w16 at the 130 MHz grade
=========================================================

1. Release
==========

Release 2.5 builds the derivative's layout for the 130 MHz grade and signs
it off at both grades from the one build, as releases 2.0 and 2.4 did for
scd and scd-compact: level scd-w16 at 115 MHz with its configuration and
locked limits as released, and the new level scd-w16-130 at 130 MHz
(*Sea-Clutter Decorrelator: Specification*, section 12). The RTL, the
outline, the pins, the budgets, the modes, the uncertainties, the derates,
the layers and the grid are those of release 2.2. The netlist is
synthesized again against the 130 MHz grade file, so it changes while the
RTL does not. The changes of the layout are the derivative's settings alone:
the fixed core, the read registers' delayed clock gates, the scan chains'
ends, the reset tree and the grade. scd, scd-130, scd-compact and
scd-compact-130 keep their layouts, and their final DEFs are rebuilt with
the SHA-256 c2171d33... and dafc8cc0....

Four things found in the 2.4 work were mended with it. A grade given to a
report reaches no layout stage (section 7). Every level whose base is sold
has a metal-only configuration at each grade of that base, and the test
change runs on every base (section 6). The compact level's rise of the idle
ratio is analysed by group and class (section 5.3). The clk-domain reset of
the derivative gets a planned tree (section 5.2).

2. Trial
========

2.1 First run and classes
-------------------------

Run T0 is release 2.2's derivative flow with the 130 MHz grade file for
synthesis and layout, and the core fixed at release 2.2's 2,366.88 by
1,576.26 um, which it needs (commit b2abe1d). The netlist synthesized at
130 MHz has 22,817 cells (21,606 logic) and 427,444 um2, against 427,485 um2
in release 2.2, and fills 53.04% of the core. The die is 2,398.56 by
1,598.94 um, as in release 2.2. T0 reached global route with no overflow.
Its endpoints, classed at the slow corner at 130 MHz on the global routes
(``make w16-endpoint-classes REPORT_STAGE=9_groute``), are given below with
those of the runs that followed.

============================ ========= ======= ======= ======= ======= ======= =======
Class                        Endpoints T0      T0      T1      T1      T2      T2
                             (T2)      below 0 worst   below 0 worst   below 0 worst
                                               (ns)            (ns)            (ns)
============================ ========= ======= ======= ======= ======= ======= =======
E2-E3 macro read             546       160     -0.063  0       +0.481  0       +0.475
E4-E7 spine                  454       0       +0.133  0       +0.160  0       +0.389
E8-E10 sort and write        903       0       +0.874  0       +0.685  0       +0.868
E11-E17 rank, select, sum    2,271     0       +1.161  0       +0.977  0       +1.052
Port paths                   481       0       +0.513  0       +0.570  0       +0.614
Clock-gate enables, advance  262       0       +1.013  0       +1.785  0       +1.691
Crossings, reset bypass      1,112     0       +0.789  0       +1.885  0       +4.443
E0-E1 intake                 136       0       +2.405  0       +2.627  0       +2.324
Configuration, counters      203       0       +0.696  0       +0.716  0       +0.721
Scan pins, scan_en           9,464     0       +1.306  0       +1.387  0       +1.016
All                          15,832    160     -0.063  0       +0.160  0       +0.389
============================ ========= ======= ======= ======= ======= ======= =======

Every failing endpoint of T0 is a macro read. Each macro led its read
registers by 0.460 to 0.503 ns early against late and 0.701 to 0.756 ns late
against late, and the worst read, u_map_c2_dev's, stood at -0.063 ns. The
deviation product E5 to E6, -0.152 ns on the 2.2 layout at 130 MHz, kept
+0.133 ns with the netlist synthesized at the grade (33 cells, 6.589 ns of
cells and 0.039 ns of wire). vid_in_ready kept +0.575 ns and the ready and
valid inputs +0.663 ns or more. The worst port-A input was u_map_c1_mean's
A_MEN at +1.769 ns, the worst port-B input u_map_c0_mean's B_MEN at
+1.786 ns. The paths from the read registers kept 1.31 ns or more
(``make w16-read-clock REPORT_STAGE=9_groute``): the least was the scan-out
path of a combiner read register that ended chain 7, and the map channels'
copies into E4 kept 1.97 ns or more. At the fast corner the
worst hold at a macro input was +0.092 ns.

The clk reset's path from its synchronizer was recorded on the 2.2 layout
before the tree replaced it (``make w16-reset-tree`` on a build of that
layout, final DEF f6d952f7..., with its sign-off parasitics): 255 cells,
203 of them ``sg13g2_buf_1``, up to 38 cells deep, the worst recovery path
5.993 ns from the synchronizer's output, +1.511 ns at 115 MHz and +0.508 ns
at 130 MHz at the slow corner, and the worst removal +0.313 ns at the fast
corner. In T0 it was 203 cells and 36 deep, +0.789 ns at global route.

2.2 Arrangements
----------------

Each arrangement is a commit, and its reason is recorded here before the
next. Every run was judged at global route.

=== ======= ===================================================== ==========================================
Run Commit  Arrangement                                           At global route
=== ======= ===================================================== ==========================================
T0  b2abe1d the 2.2 flow at the 130 MHz grade, core fixed         -0.063 ns, 160 reads below 0, 0 overflow,
                                                                  busiest tile 81%
T1  13eada0 the macros keep 2.2's branch and its three root delay +0.160 ns, 2 endpoints within 0.3 ns (E5
            buffers; delay buffers in front of each read clock    to E6), reads +0.481 ns at a lead of
            gate clock the read registers until each macro leads  1.007 ns early against late, 0 overflow,
            them by 0.95 ns early against late; read registers    81%, gaps 0.0% of their 30%
            end no scan chain
T2  a615e74 T1 with the clk reset's buffers replaced by a tree of +0.389 ns, 0 within 0.3 ns, reads
            8 loads a cell, its top cell beside the bypass        +0.475 ns, recovery +4.443 ns, 0 overflow,
            multiplexer                                           81%, gaps 0.0%
=== ======= ===================================================== ==========================================

T0 failed on the reads alone, so T1 took the macros' lead from the registers' side,
as the compact layout does at 130 MHz. The tree stage added four or five
``sg13g2_buf_2`` in front of each of the five read clock gates, and the
macros' branch kept its three delay buffers, so port A and port B kept
their timing within 0.2 ns (worst +1.677 and +1.785 ns). The reads gained
0.54 ns and were no longer the worst class. The copies into E4 kept
4.31 ns or more, since the read register that ended a scan chain in T0 (its
scan-out path, 1.306 ns) no longer does.

T2 is not a fix of a failing path but the planned reset tree. Its first
form, run in the working tree and not kept as a commit, put the tree's top
cell at the middle of its loads, and the repair then
strung nine buffers from the multiplexer to it (16 cells to the worst
reset pin at global route). With the top cell beside the multiplexer the
routed layout has five cells to every reset pin. T2 is the layout that was
routed and signed off. Its placement is drawn below (``make LEVEL=scd-w16
build/w16/flow/4_place.png`` of commit a615e74).

.. image:: w16_130_placement.png
   :width: 480
   :alt: placement of scd-w16 at the 130 MHz grade, drawn from 4_place.def of commit a615e74

3. First pass
=============

Run P1 routed T2 to GDS and ran the sign-off command with both
configurations (``signoff run signoff/scd_w16.toml --record`` and the same
with ``signoff/scd_w16_130.toml``). Both ended ``SIGNOFF PASS``, 29 passed
each, with frozen, rebuilt, levels, faults and record not applicable (the
record was written)::

  SIGNOFF PASS scd-w16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS scd-w16-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of both runs were setup +1.398 and +0.395 ns, hold +0.032 ns
at the fast corner, 596,636 um2 of cells, 2,270,815 um of wire and 51.51 and
58.02 mW of workload power. The final DEF has the SHA-256::

  174159ef0002a9d2ff1a465c15823de7c1b9beaabeb9983d8b21dc90a72e710f

The own checks ran on the same layout (``make w16-own-checks``): scan shift
through all nine chains (5,108 scan flops), the four-state reset (1,222
samples over 852 clk cycles, no control output unknown), the idle ratio at
both grades, 11.8% at 115 MHz and 11.7% at 130 MHz, and the bench's run list
on the final netlist at 7.692 ns, 12 of 12. The clock pins' load is
13.76 fF at most (``make w16-pin-cap``, pclk at the fast corner, limit 20 fF)
and the same-edge hold in capture +0.138 ns (``make w16-domain-hold``), both
judged once, since they do not depend on the grade. The drop over the
initialization passed at both grades (section 4). Each bad input of these
checks failed as it must.

4. Closure
==========

P1 met every target at both grades, so no closure run followed and P1's
layout is the release layout. The figures of both grades are given below,
from the sign-off reports of P1 and the initialization runs.

=========================================== =================== ===================
Figure                                      115 MHz             130 MHz
=========================================== =================== ===================
Setup WNS, func, slow                       +1.398 ns           +0.395 ns
Setup and recovery WNS, shift, slow         +3.765 ns           +2.762 ns
Setup WNS, capture, slow                    +23.572 ns          +23.572 ns
Hold WNS, slow and fast, all modes          +0.152 / +0.032 ns  +0.152 / +0.032 ns
Endpoints of clk within 0.3 ns, func, slow  0                   0
Workload power, typical                     51.51 mW            58.02 mW
Static drop, workload, VDD and VSS          0.068%, 0.078%      0.076%, 0.087%
Static drop, initialization, VDD and VSS    0.034%, 0.046%      0.039%, 0.051%
Idle ratio                                  11.8%               11.7%
=========================================== =================== ===================

The own checks' other figures on this layout are 117 complete spare
clusters, the farthest logic cell 141.9 um from its cluster, port buffers
within 20.7 um of their pins, input diodes within 19.2 um and the clock
entry buffers within 16.9 um, and no cell in any gap of the macro rows at
global route or on the final layout (``make w16-gap-density``, limit 30%).

5. Analyses
===========

5.1 Worst paths at 130 MHz
--------------------------

The tables below come from ``make w16-endpoint-classes GRADE=130`` and
``make w16-worst-paths GRADE=130`` on the final layout with the sign-off
command's parasitics of P1, corner slow, mode func (run A1). No endpoint of clk lies
below 0 or within 0.3 ns of it, of 11,081. The ten worst endpoints are
given first.

==== ============================ ============================================ ====== ===== ====== ====== ======
Rank Startpoint                   Endpoint                                     Slack  Cells Cell   Wire   Length
                                                                               (ns)         (ns)   (ns)   (um)
==== ============================ ============================================ ====== ===== ====== ====== ======
1    u_map.e5_reciprocal[3] CLK   u_map.e6_product[25] D                       +0.395 30    6.420  0.023  339
2    u_comb_h0 A_CLK              u_comb.u_chan.read_word[12] D                +0.431 1     7.607  0.000  21
3    u_map_c2_dev A_CLK           u_map.u_chan_c2.read_word[17] D              +0.434 1     7.618  0.000  34
4    u_comb_h0 A_CLK              u_comb.u_chan.read_word[13] D                +0.434 1     7.605  0.000  21
5    u_map_c2_dev A_CLK           u_map.u_chan_c2.read_word[16] D              +0.434 1     7.618  0.000  36
6    u_comb_h0 A_CLK              u_comb.u_chan.read_word[11] D                +0.435 1     7.605  0.000  24
7    u_comb_h0 A_CLK              u_comb.u_chan.read_word[15] D                +0.435 1     7.604  0.000  19
8    u_comb_h0 A_CLK              u_comb.u_chan.read_word[14] D                +0.436 1     7.603  0.000  20
9    u_comb_h0 A_CLK              u_comb.u_chan.read_word[10] D                +0.437 1     7.603  0.000  17
10   u_comb_h1 A_CLK              u_comb.u_chan.read_word[28] D                +0.438 1     7.602  0.000  16
==== ============================ ============================================ ====== ===== ====== ====== ======

The worst path is the deviation product, limited by its depth of 30 cells;
the next nine are reads, which are the macro's clock to DOUT and no wire.
Each macro's worst read, its lead over its read registers and the worst
setup at its port-A and port-B inputs are given below, with the copies into
E4 from ``make w16-read-clock``.

============== ======= ======= ======= ======= ======= ==========
SRAM           Read    Lead    Lead    Port A  Port B  E4 copies
               (ns)    early   late    (ns)    (ns)    (ns)
                       (ns)    (ns)
============== ======= ======= ======= ======= ======= ==========
u_comb_h0      +0.431  0.947   1.270   +2.217  +1.971  +5.613
u_comb_h1      +0.438  0.947   1.270   +2.219  +1.986  +5.613
u_map_c0_dev   +0.513  1.022   1.353   +1.826  +1.667  +3.514
u_map_c0_mean  +0.508  1.022   1.352   +1.829  +1.667  +3.514
u_map_c1_dev   +0.538  1.065   1.401   +0.974  +2.540  +3.755
u_map_c1_mean  +0.548  1.066   1.402   +0.972  +2.538  +3.755
u_map_c2_dev   +0.434  0.962   1.285   +2.180  +2.039  +4.408
u_map_c2_mean  +0.454  0.963   1.285   +2.178  +2.588  +4.408
u_map_c3_dev   +0.541  1.058   1.392   +2.181  +2.079  +3.671
u_map_c3_mean  +0.538  1.061   1.396   +2.180  +2.805  +3.671
============== ======= ======= ======= ======= ======= ==========

u_map_c1's port-A enable (A_MEN, +0.97 ns) comes from advance, whose path
from the intake's stage registers reaches it across the die. At the fast
corner the worst hold at a macro input is +0.054 ns, at u_map_c2_dev's
B_DIN[0]. The port paths are vid_in_ready +0.508 ns (20 cells),
hist_out_ready +0.558 ns, hist_in_valid +0.621 ns and vid_out_ready
+1.126 ns. The slew at the macro clock pins is 0.074 ns at most, and on
clk's tree 0.219 ns. The reset's worst recovery and removal are given in
section 5.2.

5.2 Reset tree
--------------

The clk-domain reset's tree on the 2.2 and 2.5 layouts is compared below
(run A1, ``make w16-reset-tree`` at each grade on each layout's sign-off
parasitics, commit eb216c0, which reports both checks at both
corners; removal does not depend on the grade).

============================== ==================== ====================
Figure                         2.2 layout           2.5 layout
============================== ==================== ====================
Cells behind the synchronizer  255: 203 buf_1, 40   125: 1 buf_16, 16
                               buf_2, 4 buf_4, 6    buf_8, 106 buf_4, the
                               buf_8, the           multiplexer and one
                               multiplexer and one  inverter
                               inverter
Fan-out per cell               1 to 8, mean 4.3     1 to 8, mean 7.8
Depth to a reset pin           3 to 38 cells        5 cells, every pin
Worst recovery path            5.993 ns from the    1.795 ns from the
                               synchronizer         synchronizer
Recovery, slow, 115 MHz        +1.511 ns            +5.772 ns
Recovery, slow, 130 MHz        +0.508 ns            +4.769 ns
Recovery, fast, 130 MHz        +4.692 ns            +6.271 ns
Removal, slow                  +0.914 ns            +1.425 ns
Removal, fast                  +0.313 ns            +0.571 ns
============================== ==================== ====================

The tree's 123 cells replace 150 that synthesis and the repair had put
behind the multiplexer. The sign-off command's worst recovery in func is
this tree's, +5.772 ns at 115 MHz. Its worst removal, +0.219 ns at the fast
corner, is the pclk reset's, from u_pclk_reset to the APB read data
registers, which keeps the flow's buffers.

5.3 Idle ratio
--------------

``make idle-groups`` splits the own check's busy and idle power by the
timer's groups and by cell class, on the activity that the own check
simulated on the same database, and ``make idle-groups-compare`` sets two
layouts side by side. Each row's points are its idle change over the later
layout's busy power, and the rows add to the change of the ratio.

The compact level's ratio rose from 11.63% on the 2.3 layout to 12.58% on
the 2.4 layout at 115 MHz (11.49% to 12.46% at 130 MHz). The whole rise
lies in the clock group, in the cells that run in every cycle, since behind
the clock gates the tree draws 0.0005 mW in idle on both layouts. The rows
that moved at 115 MHz are given below (run A3, ``make compact-idle-groups``
on both layouts and ``compact-idle-groups-compare``, the 2.3 layout built
from commit d7fe766).

============================== ===== ===== ======== ======== ======
Row                            Cells Cells Idle     Idle     Points
                               2.3   2.4   2.3 (mW) 2.4 (mW)
============================== ===== ===== ======== ======== ======
Read-gate delay buffers        0     50    0.0000   0.1444   +0.44
clk, macro branch              22    53    0.4708   0.7510   +0.86
clk, ahead of the gates        162   86    1.4545   1.3783   -0.23
pclk, ahead of the gates       50    35    0.1959   0.1416   -0.17
Repair buffers                 6,066 6,061 0.4022   0.3814   -0.06
Other logic                    19448 19477 0.1615   0.1695   +0.02
Busy power, 32.96 to 32.71 mW                                +0.09
Idle ratio                                 11.63%   12.58%   +0.95
============================== ===== ===== ======== ======== ======

The delay buffers in front of the read clock gates give 0.44 of the
0.95 points. The larger part is the macros' own branch, which the tree
builder made of 53 buffers, 11 deep from the port, against 22 and 8 deep on
the 2.3 layout, whose macro branch was delayed by buffers at its root. The
register and pclk trees ahead of the gates gave back 0.40 points. Why the
tree builder made the 2.4 macro branch deeper was not analysed.

The derivative's ratio went from 11.51% (2.2) to 11.83% (2.5) at 115 MHz
and from 11.35% to 11.67% at 130 MHz (``make w16-idle-groups`` on each
layout, ``w16-idle-groups-compare``). At 115 MHz the 30 read-gate delay
buffers add +0.27 points, the macro branch, now 16 cells against 11, +0.21,
and the register tree ahead of the gates +0.02, while the repair buffers
give back 0.20 points and the lower busy power adds 0.10. The reset tree's
123 cells draw no power in either window, since the reset does not switch.
The derivative's read gates take their delay from four or five
``sg13g2_buf_2`` each, and the kit's delay gates were not tried: the ratio
stays 3.2 points inside its limit at both grades.

5.4 The 2.2 and 2.5 derivative layouts
--------------------------------------

The two derivative layouts are compared below by grade. The 2.2 layout's
figures at 115 MHz are those of its sign-off in release 2.4's run R1, which
equal 2.2's, and at 130 MHz those of run A2, the sign-off command's slack,
power and drop groups on that layout with ``signoff/scd_w16_130.toml``
(``--only slack,corners,power,ir``), whose slack group fails. The 2.5
layout's are those of P1. The counts of endpoints come from ``make
w16-endpoint-classes`` on each layout's sign-off parasitics, the idle ratios
from the own check, and the busiest tile from ``scripts/congestion_map.py``
on each layout's global routes.

==================================== ================ ================ ================ ================
Figure                               2.2 layout       2.2 layout       2.5 layout       2.5 layout
                                     115 MHz          130 MHz          115 MHz          130 MHz
==================================== ================ ================ ================ ================
Setup WNS, func, slow                +0.851 ns        -0.152 ns        +1.398 ns        +0.395 ns
Setup and recovery WNS, shift, slow  +1.622 ns        +0.619 ns        +3.765 ns        +2.762 ns
Setup WNS, capture, slow             +22.958 ns       +22.958 ns       +23.572 ns       +23.572 ns
Hold WNS, slow and fast, all modes   +0.188 / +0.049  +0.188 / +0.049  +0.152 / +0.032  +0.152 / +0.032
                                     ns               ns               ns               ns
Endpoints of clk below 0 and within  0 and 0          3 and 188        0 and 0          0 and 0
0.3 ns, func, slow
Workload power, typical              51.69 mW         58.23 mW         51.51 mW         58.02 mW
Idle ratio                           11.5%            11.4%            11.8%            11.7%
Cell area                            583,647 um2      583,647 um2      596,636 um2      596,636 um2
Utilization at the floorplan         53.05%           53.05%           53.04%           53.04%
Wire length (sign-off)               2,355,290 um     2,355,290 um     2,270,815 um     2,270,815 um
Global-route overflow, busiest 50 um 0, 73%           0, 73%           0, 66%           0, 66%
tile
Static drop, workload, VDD and VSS   0.067%, 0.060%   0.076%, 0.067%   0.068%, 0.078%   0.076%, 0.087%
Static drop, initialization          0.033%, 0.037%   not run          0.034%, 0.046%   0.039%, 0.051%
==================================== ================ ================ ================ ================

On the 2.2 layout at 130 MHz the three endpoints below 0 are the
deviation product's, and the 188 within 0.3 ns are 160 reads, 14 sort and
write, 10 spine and 4 port paths. The 2.5 layout has 0.55 ns more setup slack at both grades and 2.1 ns more
in shift, where release 2.2's worst shift path was the reset's recovery
through its chains. It has 12,989 um2 more cell area, from the netlist
synthesized at 130 MHz (22,807 cells in sign-off's count against 22,702)
and the repair at that grade, and 3.6% less wire. Its power is 0.18 mW lower at 115 MHz and 0.21 mW
lower at 130 MHz, and its idle ratio 0.3 points higher (section 5.3). Its
hold margin at the fast corner is 0.017 ns smaller, still met by the
flow's repair margins.

6. Metal-only changes on every base
===================================

The metal-only targets had been scd's alone: the source step copied
``design.json``, sign-off chose its configuration by grade with scd's
limits and feed points, and the test change named a macro and a
multiplexer leg that the derivative does not have. The targets now take
the level's description, top, macro, limits and feed points, each level
whose base is sold has a configuration at each grade of that base
(*Sea-Clutter Decorrelator: Specification*, section 11.3), and each base has
a folder of its own, ``build/eco/BASE``. Release 2.2's derivative layout is
a base built from commit 7a63f84 by that commit's own make, and the new
layout is base 2.5-w16. The test change takes its read leg by the level's
top from ``tests/cases/eco_read_legs.tcl``: two cells (the bank
multiplexer's a22oi and inverter) between u_map_c0_b0's A_DOUT[0] and its
read register in every scd_top layout, and none in scd_w16_top, whose pair
bridge gives both banks one word, so synthesis drops the multiplexer.

The runs M1 to M14 were made from commits of the repository with the lock
beside them: M1 to M9 in a clone, on commits that this repository holds
as 7ae293b to cb1c72e, and M10 to M14 in the main checkout at the tree of
commit 3aff98e, where base 2.5-w16's SHA-256 is entered, with the rows of
M13 added for M14. The layout steps ran with four threads and the sign-off command
with ``-j 4``.

=== ============== =================================================== ==========================================
Run Base           Command                                             Result
=== ============== =================================================== ==========================================
M1  2.2-w16        ``make LEVEL=scd-w16 eco-base BASE=2.2-w16``, built the SHA-256 recorded at release 2.2
                   from 7a63f84
M2  2.0,           ``make eco eco-gds``, the test change               3 nets, one spare, 99.7 and 52.0 um of
    2.4-compact                                                        wire, no antenna or router violation
M3  1.4, 2.2-w16,  ``make eco``                                        3 nets each, 98.2, 114.4 and 217.1 um of
    2.3-compact                                                        wire
M4  2.0,           ``make eco-signoff ECO_SIGNOFF_FLAGS=--record``,    ``SIGNOFF PASS`` at both grades, 30 passed
    2.4-compact    both grades                                         each, the rows of the four names written
M5  2.0,           ``make eco-signoff``, both grades, after the rows   ``SIGNOFF PASS`` at both grades, 31 passed
    2.4-compact    were committed                                      each, record included
M6  the five with  ``make eco-case-bad``                               ten stops each, every one for its own
    a SHA-256                                                          reason
M7  all six        ``make eco-base eco-checksum-bad``                  the recorded SHA-256 on five, 2.5-w16 then
                                                                       without one; each stops on a moved cell
M8  the five       ``make eco-own-checks``                             passed after commit 05bf581; three
                                                                       earlier runs failed on a missing copy of
                                                                       the design description
M9  2.2-w16        ``signoff run signoff/scd_w16_eco.toml --only       the level's copy, netlist and macro read;
                   lock,design,size,frozen,macros,placement,goals``    a partial run, which signs nothing off
M10 2.5-w16        ``make LEVEL=scd-w16 eco eco-gds``                  3 nets, one spare, 114.6 um of wire
M11 2.5-w16        ``make LEVEL=scd-w16 eco-case-bad``                 ten stops, every one for its own reason
M12 2.5-w16        ``make LEVEL=scd-w16 eco-own-checks``               passed, idle ratio at both grades and the
                                                                       run list at 8.695 and 7.692 ns
M13 2.5-w16        ``make LEVEL=scd-w16 eco-signoff                    ``SIGNOFF PASS`` at both grades, 30 passed
                   ECO_SIGNOFF_FLAGS=--record``, both grades           each, the rows of the two names written
M14 2.5-w16        ``make LEVEL=scd-w16 eco-signoff``, both grades,    ``SIGNOFF PASS`` at both grades, 31 passed
                   after the rows were committed                       each, record included
=== ============== =================================================== ==========================================

The closing lines of M5 are::

  SIGNOFF PASS scd-eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS scd-eco-130: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS scd-compact-eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS scd-compact-eco-130: 31 passed; not applicable: rebuilt, levels, faults

On base 2.0 the changed leg, through the bank multiplexer and the new
buffer, becomes the worst setup path at both grades, +1.427 and +0.424 ns,
0.088 ns under the release's +1.515 and +0.512 ns. On 2.4-compact the read
registers are clocked late, so the change stays off the worst path and
every slack is the release's, +1.271 and +0.268 ns. On 2.5-w16 the changed
leg, from u_map_c0_mean's A_DOUT[0] straight to its read register, becomes
the worst setup path, +1.364 and +0.361 ns, 0.034 ns under the release's
+1.398 and +0.395 ns. Hold stays +0.053, +0.040 and +0.032 ns, and power
rises by 0.03 mW on 2.0 and by less than the record's digits on the other
two. Each change adds, removes, resizes and moves no cell and keeps the
base layers, ports, pins, outline and clock tree of its base. The stops of M6 and M11, on copies of the base each
damaged as a wrong base would differ, are given below with the lines of
base 2.0.

=========================================== ================================================================
Damage of the copy                          Stop
=========================================== ================================================================
read macro renamed                          ``eco: no instance u_map_c0_b0.u_macro``
a standard cell under the macro's name      ``... is a sg13g2_inv_2, not the level's macro ...``
A_DOUT[0] without a net                     ``... A_DOUT[0] is missing or has no net``
leg's loads on a buffer without output net  ``eco: spare_c001_buf_4 drives 0 nets, one expected``
two more loads and no register on the net   ``... of the read leg has 3 loads and no register, one expected``
a buffer that makes the leg one cell deeper ``eco: no register within 2 cells of ...``
every cluster without its xor2              ``eco: no complete spare cluster left``
every cluster's buffer renamed              ``... is missing or in use``
net eco_read_buffer already there           ``eco: net eco_read_buffer exists already``
an edit that moves one cell by 480 units    ``eco: FAIL the placement differs from release 2.0 at 1 instances``
=========================================== ================================================================

Sign-off of a change on the older bases 1.4, 2.2-w16 and 2.3-compact was
not run; they took the test change through the change stage and its own
checks. After one buffer is taken, the spare check's largest distance from a
logic cell to a complete cluster rises to 166 to 291 um on every base; the
check holds that distance to 150 um only before a change, so a second
change near the same macro may find its nearest cluster far away.

7. Build grade
==============

A grade given on make's command line reached the layout stages through
the environment, because each level's settings read GRADE. Every layout
stage now runs with the level's build grade (``LAYOUT_GRADE``, 130 at
every level), and a base's own make is given no GRADE from the
environment (commit 96d997b). ``make build-grade`` removes the stamp of
8_timing, so that it and every stage whose inputs then change run again,
runs ``make final`` with the other grade on the command line and compares
the final DEF's SHA-256 with the one before. ``make build-grade-bad`` does
the same in a copy of the flow folder with the other grade let into the
stages (``LAYOUT_GRADE=115`` on make's command line), which must change the
DEF and fail. Both ran on the compact build and on the release 2.2
derivative build when the change was made, before the derivative's grade
changed:

::

  build-grade: ok final DEF dafc8cc01515d0323855869c55c80c68863e41edc75548d0fd66e464aaa4f0a9 unchanged
  build-grade: ok final DEF f6d952f73e6d29c7611e4c72b16ca9f0fe150cc3d3e87e64855b4dd956b29bd7 unchanged
  build-grade: FAIL final DEF dafc8cc0... became e936a950...
  build-grade: FAIL final DEF f6d952f7... became e4b6ebd9...

``make LEVEL=scd-compact base-build-grade BASE=2.3-compact`` rebuilt release
2.3's compact layout, built by the make of commit d7fe766, from 8_timing
with GRADE=115 in the environment, and its base check found the recorded
SHA-256 (316db5e9...). That commit's make reads GRADE in its layout
stages, so without the change the rebuilt stages would have been timed at
115 MHz. ``make signoff`` runs all three on the release layouts (section 8).

8. Release runs
===============

The release runs read the layouts of release 2.5, commit 3aff98e, in two
clean clones. The commands are given below.

=== =================================================== ==========================================
Run Command                                             Result
=== =================================================== ==========================================
R1  ``make signoff`` in a clean clone of commit 3aff98e ``SIGNOFF PASS`` for all six levels, 30
                                                        passed each; every own check, report and
                                                        base check passed, every bad input failed
                                                        as it must; exit 0 after 4,711 s
R2  in a second clean clone, ``make final gds`` of the  the three final DEFs with the SHA-256
    three levels, then ``signoff run CONFIG --release`` c2171d33..., 174159ef... and dafc8cc0...;
    at the six configurations, two at a time with ``-j  ``SIGNOFF PASS``, 30 passed, at each
    4``
R3  ``make handoff handoff-check handoff-check-bad`` at views written, 5 of 5 read back, each
    each level in the clone of R2                       broken view fails; six SDC views for each
                                                        level, both grades' func, shift and capture
R4  ``make antenna-strict`` at each level in the clone  31 rules, 0 markers on each GDS
    of R2
R5  ``.ci/run`` in a clean clone with an empty HOME     20 passed, 0 failed, on commits 2ff7fc5
                                                        (663 s), 2e44ae8 (415 s) and fa7375a (403 s)
R6  ``signoff run signoff/scd_w16_fulldeck.toml         ``SIGNOFF OPEN``, drc open on TM2.c alone
    --record`` on the release layout in the main        (pending row), 28 passed, record written
    checkout
V1  the three levels built in a clean clone of commit   c2171d33..., 174159ef... and dafc8cc0...,
    33b05a3, after the shared scripts changed           368 s
V2  the three levels built in a clean clone of commit   the same three final DEFs, 191 s
    42fe9fd, after the release
=== =================================================== ==========================================

The closing lines of R1's six sign-off runs were::

  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-w16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-w16-130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-compact-130: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's figures in R1 equal P1's (section 4), and those of scd and
the compact level equal release 2.4's. Among the checks that follow the
sign-off runs, these lines are the derivative's and the build grade's::

  check_idle_power: PASS, idle power is 11.8% of full load
  check_idle_power: PASS, idle power is 11.7% of full load
  check_bench_netlist: PASS, 12 of 12 runs at clk 7.692 ns
  gap_density: ok 8 gaps within their density limits
  init_window: ok the window lies inside the initialization, 392 ns after its start and 400 ns before its end
  init_window: ok the window lies inside the initialization, 392 ns after its start and 381 ns before its end
  eco: build/w16/flow/final.def has the SHA-256 recorded at release 2.5-w16
  eco-checksum-bad: a base DEF of release 2.5-w16 with one cell moved stops the change, as it must
  build-grade: ok final DEF 174159ef0002a9d2ff1a465c15823de7c1b9beaabeb9983d8b21dc90a72e710f unchanged
  build-grade-bad: stages rebuilt at 115 MHz fail the check, as they must
  build-grade: ok final DEF dafc8cc01515d0323855869c55c80c68863e41edc75548d0fd66e464aaa4f0a9 unchanged
  base-build-grade: release 2.3-compact rebuilt from 8_timing with GRADE=115 in the environment keeps its SHA-256

Sign-off's RTL check proves every output, register clock and reset and SRAM
input; of its other compare points, the runs left 650 (scd), 359 (scd-130,
scd-compact, scd-compact-130) and 346 of 17,394 (scd-w16 and scd-w16-130)
on 20,000 random cycles.

9. Not run or open
==================

* The sign-off of a metal-only change on the older bases 1.4, 2.2-w16 and
  2.3-compact was not run; they took the test change through the change
  stage and its own checks (section 6).
* The kit's delay gates were not tried for the read gates' delay, since
  the derivative's idle ratio stays 3.2 points inside its limit. Why the
  tree builder made the compact level's macro branch deeper in 2.4 was not
  analysed.
* The derivative's hold at the fast corner is +0.032 ns, 0.017 ns below
  release 2.2's. The pclk reset keeps the repair's buffers, and its removal
  to the APB read data registers, +0.219 ns at the fast corner, is the
  sign-off command's worst; only the clk reset has a planned tree.
* The 2.2 layout's drop over the initialization was not run at 130 MHz,
  since that layout is not sold at 130 MHz.
* The build-grade check's bad input lets the other grade into the stages
  through ``LAYOUT_GRADE`` on make's command line, which stays open to a
  deliberate override. The base check under GRADE in the environment was
  shown on base 2.3-compact alone, whose build grade differs from the
  other grade; base 2.2-w16's build grade is 115 MHz, the other grade of
  its level.
* After a metal-only change takes a spare buffer, the largest distance from
  a logic cell to a complete cluster exceeds 150 um on every base (section
  6).
