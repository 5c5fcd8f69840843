.. ============================================================================
.. release_2_4.rst : release 2.4, scd-compact at the 130 MHz grade
.. ============================================================================

=============================================================
Run record: release 2.4, scd-compact at the 130 MHz grade
=============================================================

1. Release
==========

Release 2.4 builds the compact layout for the 130 MHz grade and signs it off
at both grades from the one build, as release 2.0 did for scd: level
scd-compact at 115 MHz with its configuration and locked limits as released,
and the new level scd-compact-130 at 130 MHz (*Sea-Clutter Decorrelator:
Specification*, section 13). The RTL, and so the netlist, the outline, the
pins, the budgets, the modes, the uncertainties, the derates, the layers and
the grid are those of release 2.3. Every change is in the layout: the read
registers' clock, the rows of the pinless gaps, a corridor, the router's
Metal5 reserve and the scan chains' ends. scd, scd-130 and scd-w16 keep
their layouts, and their final DEFs are rebuilt with the SHA-256
c2171d33... and f6d952f7....

Three things found in the 2.3 work were mended with it. The record's unit
places come from ``make compact-unit-places`` (run V2 of the 2.3 record),
and each arrangement tried below is a commit. A metal-only change is judged
at every grade that its base is sold at, and the release 2.3 compact layout
is now a base built from its commit (section 6). The reset's fan-out from
the clk synchronizer, the worst recovery path, did not show among the
130 MHz classes (+1.244 ns at global route, +2.955 ns at 115 MHz and
+1.952 ns at 130 MHz in sign-off), so it keeps the repair's buffers.

2. Trial
========

2.1 First run and classes
-------------------------

Run T0 is release 2.3's compact flow with the 130 MHz grade file and nothing
else (commit 3f575c8). It stopped at the tree: by the tree stage's log,
the tree builder made a register tree of 1.454 to 1.604 ns at the slow
corner, against 1.982 to 2.070 ns in release 2.3's layout, and the macros'
branch took 0.94 ns, so u_comb_b0 led its read registers by 0.374 ns with no
delay buffer, below the flow's floor of 0.70 ns::

  Error: cts.tcl, 182 cts: a macro leads its read registers by 0.374 ns with no delay buffer

Since T0 reaches no global route, the endpoints were classed on release
2.3's compact layout at 130 MHz, at global route as in section 14 of the
specification (``make LEVEL=scd-compact endpoint-classes REPORT_STAGE=9_groute
GRADE=130`` on that layout), beside T4 below. Every failing endpoint is a
combiner read. The reads' lead was 0.469 to 0.532 ns early against late
and 0.721 to 0.783 ns late against late, and vid_in_ready stood at
+0.002 ns. The worst port-A input was u_map_c2_b1's A_MEN at +0.404 ns, the
worst port-B input that macro's B_MEN at +0.927 ns. The endpoint counts are
T4's.

============================ ========= ====== ======= ======== ====== ======= ========
Class                        Endpoints 2.3    2.3     2.3      T4     T4      T4
                             (T4)      below  within  worst    below  within  worst
                                       0      0.3 ns  (ns)     0      0.3 ns  (ns)
============================ ========= ====== ======= ======== ====== ======= ========
E2-E3 macro read             312       20     21      -0.254   0      0       +0.561
E4-E7 spine                  453       0      3       +0.192   0      0       +0.597
E8-E10 sort and write        1,096     0      4       +0.224   0      0       +0.931
E11-E17 rank, select, sum    2,280     0      0       +0.688   0      0       +0.969
port paths                   481       0      2       +0.002   0      0       +0.573
clock-gate enables, advance  231       0      0       +0.404   0      0       +2.147
crossings, reset bypass      1,113     0      0       +1.341   0      0       +1.244
E0-E1 intake                 136       0      0       +2.913   0      0       +2.809
configuration, counters      203       0      0       +0.533   0      0       +0.975
scan pins, scan_en           9,466     0      0       +0.820   0      0       +0.972
all                          15,771    20     30      -0.254   0      0       +0.561
============================ ========= ====== ======= ======== ====== ======= ========

2.2 Arrangements
----------------

Each arrangement is a commit, run to global route from synthesis with four
threads. The figures are the flow's at global route, slow corner at
130 MHz.

=== ============================================== ======== ========= ========= ====================
Run Arrangement                                    Commit   Overflow  Setup WNS Result
                                                                      (ns)
=== ============================================== ======== ========= ========= ====================
T0  release 2.3's compact flow with the 130 MHz    3f575c8  n/a       n/a       stopped at the tree:
    grade file                                                                  lead 0.374 ns
T1  T0 with the macros on a branch of repeated     42431f7  n/a       n/a       stopped at the tree:
    runs along the south edge and up each column's                              lead 0.420 ns
    inner edge
T2  T0's macro branch, and delay buffers in front  f92fc2b  1         +0.433    failed
    of each pair channel's read clock gate for a
    lead of 0.85 ns
T3  T2 with the corner corridor carried west over  0378d9d  2         +0.360    failed
    the strip's east end above u_comb_b0
T4  T3 with no rows in the pinless gaps between    2f01ebf  0         +0.561    kept
    the pairs and below each combiner bank
=== ============================================== ======== ========= ========= ====================

T1 took the plan's first step, a macro branch of its own that leaves the
register tree early. A branch of repeated runs (sg13g2_buf_16 every 400 um)
from the clk entry along the south edge and up each column's inner edge was
three to five buffers deep in place of the tree builder's five levels, but
the combiner banks, about 2 mm from the clk pin, led by 0.420 ns. A split
near the read registers fares no better: each pair channel's 32 read
registers stand behind a clock gate of their own, and the registers' branch
below that gate is 0.55 to 0.74 ns long in the 2.3 layout (run A3 below), so
a macro clocked from a point near the gate leads them by less.

T2 therefore takes the clock lead from the registers' side. The macros keep the
tree builder's branch, and buffers (sg13g2_buf_2, seven or eight by the tree
stage's log) between the register tree and each read clock gate clock that
gate's registers later until every macro leads them by 0.85 ns, the
registers early and the macro late, on the tree stage's estimates. The read
registers' only other paths are the copies into E4, which had 2.99 ns or
more in the 2.3 layout at 130 MHz (A3). T2 met setup with +0.433 ns but
overflowed by one track on Metal5 at the north-east
corner of u_comb_b0 (698.4, 1353.6 to 705.6, 1360.8 um), where the bank's pin
nets, the intake's outputs and the strip's clock branches turn into the
spine. T3 carried the 20% corridor west over the strip's east end above the
bank. The corner cleared, but the route overflowed by two tracks at the
mouth of the gap between the carrier 0 and carrier 1 pairs, where the
placer had put cells whose nets leave only through that mouth; the
congestion report names carrier 0's read words among the nets there. T4
cuts the rows of the four pinless gaps, and routed with no overflow and
+0.561 ns.

At T4's global route every class has 0.56 ns or more, no endpoint lies
within 0.3 ns of zero, every read's lead is 0.97 to 1.06 ns early against
late and 1.31 to 1.41 ns late against late, vid_in_ready has +0.618 ns, the
worst port-A input +0.972 ns (u_map_c3_b0, A_MEN) and the worst port-B input
+0.996 ns (u_map_c2_b0, B_MEN). The busiest 50 um tile is at 76% and every
region lies within its limit. No DOUT repeater, ready-cone gate or E1
register needed a change, since neither the reads nor the ports came near
zero once the clock lead stood. The placement of the released layout is shown in
``runs/compact_130_placement.png`` (``make LEVEL=scd-compact
build/compact/flow/4_place.png``), with no cells in the gaps.

.. image:: compact_130_placement.png
   :width: 600
   :alt: placement of the compact layout built for 130 MHz

Not kept as commits: a working-tree form of T0 with the flow's lead floor
lowered to 0.30 ns, which routed with three tracks of overflow at the same
corner of u_comb_b0 and -0.230 ns, and two forms of T4 on the working tree,
one with hard blockages over the gaps, which stopped at the spare
placement (no free place within 140 um of (1891.80, 1116.99) um, a
lattice point in the gap), and one that cut the east column's gap rows
without the halo, which routed with no overflow and +0.447 ns.

3. First pass
=============

Pass P1 (commit 2f01ebf) took T4 through the tree, routing, the ECO stage,
the GDS and the spare check, and ran the sign-off command at both grades
with ``--record``. Both failed only the clocks group, on one port register::

  FAIL  clocks       19 of 21 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 1.0382 ns (at most 0.5),
        u_map.u_chan_c0.read_word[2]$_DFF_P_/CLK at 2.856, mean 1.817

Scan chain 0 started on that read register, which the tree now clocks about
0.9 ns late, and a chain's first and last flops are port registers of
``scan_in`` and ``scan_out``. Setup was +1.577 ns at 115 MHz and +0.574 ns
at 130 MHz, hold +0.038 ns, 600,443 um2 and 47.83 mW and 53.89 mW.

4. Closure
==========

The stitch step now starts and ends no chain on a read register of a pair
channel or of the combiner (``chain_end_exclude``, commit b2b4892). In P2
the changed scan nets moved the placement enough that global route
overflowed by two tracks at u_comb_b0's corner again (+0.445 ns). The
router keeps 30% of every layer back by default, and Metal5 carries no cell
pins, so P3 (commit 8dfd914) keeps 15% of Metal5 back instead. P3 routed
globally with no overflow (+0.434 ns, the busiest 50 um tile 85% at that
corner), detailed routing ended with no violation, and the flow's own
extraction gave +0.421 ns of setup at 130 MHz and +0.061 ns of hold at
fast.

The sign-off command passed at both grades (``--record``, 16 min 50 s and
16 min 57 s with ``-j 6``, side by side)::

  SIGNOFF PASS scd-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS scd-compact-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +1.271 ns at 115 MHz and +0.268 ns at 130 MHz (vid_in_valid to
the intake), hold +0.040 ns, 600,430 um2 of cells, 47.44 mW at 115 MHz and
53.44 mW at 130 MHz (R54: the 130 MHz figure is 1.127 times the 115 MHz
one), and the drop 0.085% and 0.072% at 115 MHz. The own checks on that
layout passed: scan 9 of 9 chains, no unknown control output after reset
(1,222 samples), the idle ratio 12.6% at 115 MHz and 12.5% at 130 MHz, the
run list 12 of 12 on the final netlist at 7.692 ns, the clock pin loads
12.33 fF at slow and 13.17 fF at fast, capture's same-edge hold 0.157 ns at
fast, 74 spare clusters complete within 142.7 um of every logic cell, and
every port cell within 19.9 um of its pin. Each bad input failed as it must.
``make compact-own-checks-bad`` and ``compact-sram-inputs-bad``, which make
signoff does not run, were run on this layout after the release runs and
failed as they must.
The region densities at global route are given below (``make
compact-region-report REPORT_STAGE=9_groute``).

============ ========= ========= ======== ====== ============================================
Region       Rows      Cells     Density  Limit  Largest units by area
             (um2)     (um2)
============ ========= ========= ======== ====== ============================================
south_spine  438,845   189,240   43.1%    50%    integ 51%, apb 40%, map 4%, spares 2%
north_spine  753,407   329,511   43.7%    65%    integ 61%, map 13%, integ.hist_in 7%, comb
                                                 7%
west_strip   80,326    27,780    34.6%    50%    intake 84%, comb 6%, spares 4%, comb.chan 3%
east_strip   80,326    7,410     9.2%     50%    integ.vid_out 44%, comb 22%, comb.chan 15%,
                                                 spares 14%
west_column  77,735    22,078    28.4%    40%    map 40%, map.chan_c0 25%, map.chan_c1 23%,
                                                 spares 9%
east_column  77,735    22,771    29.3%    40%    map 37%, map.chan_c2 24%, map.chan_c3 22%,
                                                 spares 9%
============ ========= ========= ======== ====== ============================================

5. Analyses
===========

5.1 Worst paths at 130 MHz
--------------------------

Run A1 timed the final layout of P3 on the sign-off command's parasitics at
the slow corner in mode func (``make LEVEL=scd-compact endpoint-classes
GRADE=130`` and ``worst-paths GRADE=130``). No endpoint of clk is below
zero and one is within 0.3 ns of it. The ten worst are given below.

=== ======================== ======================================== ======= ===== ====== ====== =======
    Startpoint               Endpoint                                 Slack   Cells Cell   Wire   Length
                                                                      (ns)          (ns)   (ns)   (um)
=== ======================== ======================================== ======= ===== ====== ====== =======
1   vid_in_valid             u_intake.sweep_carrier[1] D              +0.272  7     2.258  0.094  1,297
2   u_comb_b1 A_CLK          u_comb.u_chan.read_word[28] D            +0.390  5     7.657  0.053  1,153
3   u_comb_b0 A_CLK          u_comb.u_chan.read_word[10] D            +0.392  4     7.635  0.056  797
4   u_comb_b0 A_CLK          u_comb.u_chan.read_word[12] D            +0.392  4     7.593  0.052  721
5   u_comb_b1 A_CLK          u_comb.u_chan.read_word[11] D            +0.411  4     7.619  0.070  909
6   u_comb_b0 A_CLK          u_comb.u_chan.read_word[5] D             +0.416  5     7.590  0.034  835
7   vid_in_valid             u_intake.next_cell[8] D                  +0.417  10    2.297  0.080  1,611
8   u_comb_b1 A_CLK          u_comb.u_chan.read_word[3] D             +0.457  4     7.542  0.046  744
9   vid_in_valid             u_intake.next_cell[7] D                  +0.460  11    2.202  0.084  1,472
10  u_comb_b1 A_CLK          u_comb.u_chan.read_word[2] D             +0.464  4     7.547  0.044  820
=== ======================== ======================================== ======= ===== ====== ====== =======

The combiner reads have 7.5 to 7.7 ns of cell delay, most of it the
macro's clock arrival and clock-to-DOUT time, and 0.07 ns of wire delay or
less. The three intake paths from vid_in_valid run over 1.3 to 1.6 mm of
wire, with 4.0 ns of the period taken outside the block.

The read of each macro is given below with its lead early against late,
beside scd's layout of release 2.0 and release 2.3's compact layout, both
timed at 130 MHz on their own sign-off parasitics, with the worst setup at
the port-A and port-B inputs of the 2.4 layout. The leads late against late
in the 2.4 layout are 1.314 to 1.401 ns.

============ ================ ================ ================ ================ ================
SRAM         scd, 2.0         2.3 compact      2.4 compact      2.4 compact      2.4 compact
             read, lead       read, lead       read, lead       port A           port B
============ ================ ================ ================ ================ ================
u_comb_b0    +0.531, 0.599    -0.103, 0.575    +0.392, 0.989    +2.872           +2.614
u_comb_b1    +0.531, 0.594    -0.090, 0.587    +0.390, 1.010    +1.716           +2.352
u_map_c0_b0  +0.536, 0.580    +0.618, 0.678    +0.833, 0.980    +2.043           +1.881
u_map_c0_b1  +0.532, 0.578    +0.645, 0.677    +0.877, 0.980    +1.597           +1.881
u_map_c1_b0  +0.512, 0.518    +0.584, 0.643    +0.965, 1.064    +2.128           +2.204
u_map_c1_b1  +0.515, 0.518    +0.594, 0.644    +0.971, 1.058    +1.503           +2.205
u_map_c2_b0  +0.663, 0.687    +0.191, 0.649    +0.950, 0.990    +1.192           +1.800
u_map_c2_b1  +0.671, 0.689    +0.068, 0.649    +0.953, 0.987    +1.486           +1.800
u_map_c3_b0  +0.629, 0.653    +0.494, 0.619    +0.963, 1.008    +1.516           +1.860
u_map_c3_b1  +0.635, 0.650    +0.352, 0.621    +0.976, 1.009    +1.927           +1.858
============ ================ ================ ================ ================ ================

R55's loss lies in u_map_c2_b1's read path, not in its clock: the macro led
by 0.689 ns in scd and by 0.649 ns in the 2.3 compact layout, 0.04 ns of
the 0.60 ns between the reads. No map read is lower in 2.4 than in 2.3, and
the combiner reads' legs (R56) are 721 to 1,153 um of wire with 0.034 to
0.070 ns of wire delay. The port paths at 130 MHz are vid_in_ready
+0.639 ns (16 cells), hist_out_ready +0.500 ns, vid_out_ready +0.731 ns and
hist_in_valid +0.683 ns. The read registers' hold at the fast corner is
1.695 ns or more, and the slew at the macro clock pins 0.045 ns at worst.

Run A3 tabled each read clock gate on both compact layouts at 130 MHz, on
their own sign-off parasitics (``make LEVEL=scd-compact read-clock
GRADE=130``). The branch below each gate, from its clock input to its
registers' latest arrival, is 0.55 to 0.74 ns in the 2.3 layout and 0.53 to
0.63 ns in the 2.4 layout. In the 2.4 layout the gates' clock inputs stand
at 2.40 to 2.45 ns and the macros' A_CLK at 1.63 to 1.68 ns, so the macros
lead by 0.94 to 1.06 ns early against late, and the worst path from the read
registers, the copy into E4, has +1.771 ns (carrier 2), against +2.988 ns
in the 2.3 layout. ``make compact-read-clock-bad`` sees a least lead of
3 ns stop the report.

5.2 The 2.3 and 2.4 compact layouts
-----------------------------------

The two compact layouts are compared below by grade. The 2.3 layout's
figures at 115 MHz are those of its release run R1, and at 130 MHz those of
run A2, the sign-off command's slack, power and drop groups on that layout
with ``signoff/scd_compact_130.toml`` (``--only slack,power,ir``), whose
slack group fails. The counts of endpoints come from ``make
compact-endpoint-classes`` on each layout's sign-off parasitics. The idle
ratio of the 2.3 layout was not measured at 130 MHz.

==================================== ================ ================ ================ ================
Figure                               2.3 layout       2.3 layout       2.4 layout       2.4 layout
                                     115 MHz          130 MHz          115 MHz          130 MHz
==================================== ================ ================ ================ ================
Setup WNS, func, slow                +0.901 ns        -0.102 ns        +1.271 ns        +0.268 ns
Setup and recovery WNS, shift, slow  +3.212 ns        +2.209 ns        +3.379 ns        +2.376 ns
Setup WNS, capture, slow             +23.859 ns       +23.859 ns       +23.484 ns       +23.484 ns
Hold WNS, slow and fast, all modes   +0.206 / +0.045  +0.206 / +0.045  +0.261 / +0.040  +0.261 / +0.040
                                     ns               ns               ns               ns
Endpoints of clk below 0 and within  0 and 0          10 and 29        0 and 0          0 and 1
0.3 ns, func, slow
Workload power, typical              47.55 mW         53.56 mW         47.44 mW         53.44 mW
Idle ratio                           11.6%            n/a              12.6%            12.5%
Cell area                            601,207 um2      601,207 um2      600,430 um2      600,430 um2
Wire length (sign-off)               2,493,343 um     2,493,343 um     2,449,057 um     2,449,057 um
Global-route overflow, busiest 50 um 0, 72%           0, 72%           0, 85%           0, 85%
tile
Static drop, VDD and VSS             0.084%, 0.058%   0.095%, 0.065%   0.085%, 0.072%   0.096%, 0.081%
==================================== ================ ================ ================ ================

The 2.4 layout has 0.37 ns more setup slack at both grades, 777 um2 less
cell area and 1.8% less wire. Its power at 115 MHz is 0.11 mW lower and its
idle ratio one point higher. The delay buffers in front of the read clock
gates stand on the ungated clock and toggle in the idle stretch as well,
which may account for the idle ratio; that was not analysed further.

6. Metal-only changes at both grades
====================================

Run E1 judged the test change ``tests/cases/eco_spare_buffer.tcl`` on base
2.0 with four threads, in a copy of commit 2cee6d2 with the changes of
commits f380c63, 2b3e73c and ed5a47f. The change joins the spare
sg13g2_buf_4 of cluster c012 into the net that feeds
``u_map.u_chan_c0.read_word[0]``: three nets, 99.7 um of wire, no cell
added, removed, resized or moved. ``make eco-signoff BASE=2.0`` ran
``signoff/scd_eco.toml`` at 8.695 ns and ``signoff/scd_eco_130.toml`` at
7.692 ns, about 24 min each with ``-j 4``. The changed read became the
worst setup path at both grades, +1.427 ns at 115 MHz and +0.424 ns at
130 MHz, against release 2.0's worst setup of +1.515 ns and +0.512 ns. Both
runs ended::

  SIGNOFF FAIL scd-eco (not signed off): 29 passed; failed: lock, record
  SIGNOFF FAIL scd-eco-130 (not signed off): 29 passed; failed: lock, record

The two failures are of the copy, not of the change: its tree did not yet
hold the locked ``signoff/scd_compact_130.limits.toml``, and
``runs/signoff.csv`` has no rows for the two names, which a change's first
run records. ``make eco-own-checks BASE=2.0`` passed scan, reset, the idle
ratio (11.8% and 11.7%) and the run list at both periods, 12 of 12 each.
``make LEVEL=scd-compact eco-base BASE=2.3-compact`` built commit d7fe766 by
its own make in ``build/base_2_3_compact`` (108 s), whose final DEF has the
SHA-256 recorded at 2.3, and the moved-cell DEF stopped it.

7. Release runs
===============

The release runs read the layouts that commit 0b82e09 builds, in two clean
clones beside each other, and are listed below with their wall times on
the shared machine.

=== ================================================== ==================================== ========
Run Command                                            Result                               Time
=== ================================================== ==================================== ========
R1  ``make signoff`` in a clean clone of commit        ``SIGNOFF PASS`` for scd, scd-130,   5,769 s
    0b82e09                                            scd-w16, scd-compact and
                                                       scd-compact-130, 30 passed each;
                                                       every own check, region report, unit
                                                       places and base check passed, every
                                                       bad input failed as it must
R2  in a second clean clone, ``make final gds`` of the the three final DEFs with the        545 s,
    three levels, then ``signoff run CONFIG            SHA-256 c2171d33..., f6d952f7... and then
    --release`` at the five configurations, two at a   dafc8cc0...; ``SIGNOFF PASS``, 30    1,329 to
    time with ``-j 4``                                 passed, at each                      1,488 s
                                                                                            each
R3  ``make handoff handoff-check handoff-check-bad``   views written, 5 of 5 read back,     212 s
    in the clone of R2                                 each broken view fails
R4  the same with ``LEVEL=scd-w16``                    the same, for ``scd_w16_top``        122 s
R5  the same with ``LEVEL=scd-compact``                the same, with six SDC views, both   131 s
                                                       grades' func, shift and capture
R6  ``make antenna-strict`` on each level in the clone 31 rules, 0 markers on each GDS      742, 815
    of R2                                                                                   and 703
                                                                                            s
R7  ``.ci/run`` in a clean clone of commit 726b831,    20 passed, 0 failed, the compact     1,104 s
    whose flow inputs are those of 0b82e09, with an    level's early sign-off at both
    empty HOME                                         grades among them
R8  ``make compact-endpoint-classes GRADE=130`` and    the tables of run A1 again; at 130   about 10
    ``GRADE=115`` in the clone of R1                   MHz 0 endpoints below 0 and 1 within s
                                                       0.3 ns
R9  ``signoff run signoff/scd_compact_fulldeck.toml    ``SIGNOFF OPEN``, drc open on TM2.c  1,661 s
    --record`` in the clone of R1                      alone (pending row), 28 passed
=== ================================================== ==================================== ========

R1's record check compared each level's figures with those of
``runs/signoff.csv`` and passed at all five, so the compact figures of P3
stand for the release layout. Its own checks gave, for scd-compact, the
figures of section 4: scan 9 of 9, no unknown control output, idle ratio
12.6% and 12.5%, the run list 12 of 12 at 7.692 ns, clock pin loads 12.33 fF
at slow and 13.17 fF at fast, same-edge hold 0.157 ns, and the region table
of section 4. The sign-off command's rtl check left 359 of 18,634 compare
points on random cycles for scd and scd-130, 650 for scd-compact and
scd-compact-130, and 648 of 17,391 for scd-w16. The base of release
2.3-compact was built from commit d7fe766 by its own make and gave its
recorded SHA-256::

  eco: build/base_2_3_compact/build/compact/flow/final.def has the SHA-256 recorded at release 2.3-compact
  eco: build/compact/flow/final.def has the SHA-256 recorded at release 2.4-compact

R9 ran the extra and density rules on the compact layout in the clone of
R1; the one open item is the TopMetal2 density row of
``signoff/pending``::

  OPEN  drc          3 of 4 items passed, 1655 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
  SIGNOFF OPEN scd-compact-fulldeck (not signed off): 28 passed; open: drc

After the release commit, commit cfed065 added the read clock report
(``make read-clock``, run A3), and commit 789d88c changed a comment of the
tree stage. Run V1 rebuilt scd, scd-w16 and scd-compact from 789d88c in a
copy, to the final DEFs c2171d33..., f6d952f7... and dafc8cc0... again.
Commit 0051394 then put the files, freeze and targets of the two
metal-only configurations into one included file (both validate, and with
``--only frozen,goals,design`` on run E1's build they give the items of
before), and the walk from a register's clock pin to its clock gate moved
from the tree stage into ``flow/common.tcl`` for the read clock report as
well. Run V2 rebuilt the three levels from that tree to the same three
final DEFs, and ``make compact-read-clock`` gave the table of A3 again.
``.ci/run`` passed from clean clones on commits ee3f3c9 (658 s), 004af89
(634 s) and 1f00fa3 (671 s), 20 passed each, on a machine without other
runs.

A first run of the full deck on P3's layout in the working tree was
stopped when the machine was loaded with the release runs, and its
processes were ended; R9 replaces it.

8. Not run or open
==================

* The plan's first clock step, a macro branch split from the read
  registers' branch near them, was tried as a branch of its own from the
  clk entry (T1) and reasoned about near the read clock gates, not built
  there; the clock lead comes from delaying the read registers instead. The
  read clock gates' delay is set on the tree stage's estimates (0.85 ns),
  and the routed leads are 0.94 to 1.06 ns early against late.
* The DOUT repeaters, the ready cone and the E1 registers were not changed,
  since no read or port path came near zero once the clock lead stood; their
  figures are those of the placer and the repair.
* At 130 MHz one endpoint of clk ends within 0.3 ns of zero in sign-off:
  vid_in_valid to ``u_intake.sweep_carrier[1]``, +0.272 ns, where the
  flow's own extraction read +0.421 ns.
* The idle ratio rose from 11.6% to 12.6% at 115 MHz; the cause was not
  analysed.
* Working-tree runs that are not commits: T0 with the flow's floor on the
  clock lead at 0.30 ns, and two forms of T4 (section 2.2). The committed
  runs and the 2.3 layout's classes show the same causes.
* Run E1, the metal-only test change on base 2.0 at both grades, ran in a
  copy whose tree lacked the locked limits file of scd-compact-130 and
  whose record had no rows for the change's two configurations, so both
  sign-off runs failed the lock and record checks; every other check
  passed. It was not run again from the release commit.
* The test change's own stops (a placement that differs from the base's,
  no read register within the leg's depth) were not seen to fail.
* Neither scd-compact nor scd-w16 has a metal-only change configuration of
  its own; their bases are checked, not a change on them.
* The 2.3 layout's idle ratio at 130 MHz was not measured.
