.. ============================================================================
.. release_2_3.rst : release 2.3, scd in the compact outline
.. ============================================================================

===================================================
Run record: release 2.3, scd in the compact outline
===================================================

1. Release
==========

Release 2.3 adds the level scd-compact: scd's RTL, top module ``scd_top``,
ports, function, latency, budgets, clocks, modes and targets at 115 MHz, in
a 3:2 outline at 60% starting utilization instead of 53%, for a chip that
leaves the block less room (*Sea-Clutter Decorrelator: Specification*,
section 13). Only the layout differs. scd, scd-130 and scd-w16 keep their
layouts, whose final DEFs are rebuilt with the SHA-256 c2171d33... and
f6d952f7.... The make flow takes the level as ``make LEVEL=scd-compact`` or
``make compact-TARGET`` and builds it in ``build/compact`` with its own
settings over scd's, its own macro plan and a table of regions.

Three things found in the release 2.2 work were mended with it. ``make
domain-hold`` now fails where capture's same-edge hold between the domains
is below 0.128 ns at the slow or the fast corner, ``make domain-hold-bad``
sees a bound of 1 ns fail, and ``make signoff`` runs both on every layout.
The comment on scd-w16's power goal cites the specification section that
derives it, and the integration notes' run list is that of this release.
The derivative still has no metal-only change configuration of its own.

2. Trial
========

2.1 Synthesis and outline
-------------------------

Run S1 synthesized the RTL with scd's script and settings (``make
LEVEL=scd-compact synth``, commit fed07db, ``STAT_COUNT`` 17): 23,288 cells,
22,062 of them logic, 1,205 buffers and 11 ties, and 431,201 um2 of cells at
the floorplan, scd's figures, since the netlist is scd's. Section 7.1's rule
at 60% gives a core of 2,200.80 by 1,466.64 um (60.03%) and a die of
2,234.40 by 1,489.32 um, 3,327,737 um2 against the limit of 3,360,000 um2
(R51). The floorplan log lists the area of each unit (from commit bb2b73f
on), from which the regions were sized; the stream buffers of u_integ are
counted apart. The main units are given below.

=========================== ============ =========================================
Unit                        um2          Region planned
=========================== ============ =========================================
u_integ, less its streams   251,060      spine (the integrator)
u_apb                       51,669       south spine
u_map, less its channels    37,346       south spine
u_intake                    17,895       west strip
u_comb, less its channel    16,709       north spine
u_integ.u_hist_in           15,145       north spine
u_integ.u_hist_out          13,470       north spine
u_comb.u_chan               5,352        north spine (read register)
u_map.u_chan_c0 to c3       4,563 to     their channels
                            5,316
u_integ.u_vid_out           2,380        east strip
=========================== ============ =========================================

A cell that synthesis left unnamed takes the unit of the nearest named
register through its nets (``flow/regions.tcl``).

2.2 Arrangements
----------------

Four arrangements were placed and globally routed on the working tree, the
last of which is commit a75e69f. Each has the macros, halos, channel mouths,
pins and the two 20% corridors at the carrier 1 and 3 mouths of section 13.3.
The figures are the flow's at global route, slow corner at 115 MHz for
setup and fast for hold, with HPWL from global placement.

=== ============================================== ========== ========= ========= ======== =========
Run Arrangement                                    HPWL (um)  Overflow  Setup WNS Hold WNS Result
                                                                        (ns)      (ns)
=== ============================================== ========== ========= ========= ======== =========
T1  every unit kept in its planned region through  2,945,985  3,609     +0.451    -0.043   failed
    global placement
T2  only the intake and the output stage kept in   1,945,997  n/a       n/a       n/a      failed at
    their strips                                                                           the tree
T3  T2 with a soft blockage of four rows along     1,982,160  1         +0.988    +0.030   failed
    the south pins
T4  T3 with a 20% corridor at the west strip's     1,989,902  0         +0.749    +0.034   kept
    corner into the spine (a75e69f)
=== ============================================== ========== ========= ========= ======== =========

T1 kept the map engine, APB slave and reset synchronizers in the south
spine, the integrator, combiner logic and history buffers in the north
spine, the intake in the west strip and the output stage in the east strip,
as first planned. The placer spread each unit over its region: the south
spine held its units at 25.2% and the north spine at 47.7%, and HPWL rose by
about half against T2. The route overflowed by 3,609 tracks, worst at the
mouths of the carrier 0 and 2 channels (123% in a 40 um tile at x 640 to
680 um, y 240 to 280 um). The cause is the arrangement, not the room: the
regions held apart units that exchange many bits. In the released layout,
whose spine the placer arranged freely (T4, below), the weighted sum's
registers (the active weights and E14 to E16) have their mean y at
395.9 um, 51 um north of the APB's registers that hold the weights
(344.8 um), though they spread over most of the spine's height. The map
engine's E4 to E7 registers stand between the channel mouths, at a mean y
of 830.9 um. T1 had put the one north and the other south of y = 551 um.
The regions were therefore kept only for the two units whose place the
ports fix (R50).

The places of the unit groups in the released layout are given below, from
``make compact-unit-places`` (``scripts/unit_places.tcl``) at stage final,
on the final database of the release run, whose DEF has the SHA-256
316db5e9.... A group takes the cells that ``flow/regions.tcl`` labels with
its unit. The register groups hold the named registers alone, because
synthesis names no logic cell, and the unit's logic counts in the unit's
own row. Means are by count, of the cells' centres, and the middle 80% runs
from the 10th to the 90th percentile. At 9_groute of the same build every
mean y below is within 1 um of its final figure.

============================ ====== ========= ========= ================= ===========
Group                        Cells  Mean x    Mean y    Middle 80% in y   First
                                    (um)      (um)      (um)              recorded
                                                                          (um)
============================ ====== ========= ========= ================= ===========
Weighted sum registers       579    1,229.5   395.9     164.4 to 1,037.6  394
APB weight registers         136    1,162.5   344.8     179.6 to 485.7    328
APB slave, other cells       3,318  1,032.9   384.2     73.7 to 618.0     n/a
Map engine E4 to E7          305    780.4     830.9     553.8 to 1,166.1  829
registers
Map engine, other cells      4,595  967.7     631.2     243.8 to 856.2    n/a
Integrator and sort          16,388 1,225.5   715.0     236.2 to 1,203.9  n/a
Combiner                     1,305  997.2     1,267.3   1,162.3 to        n/a
                                                        1,362.7
Intake                       1,490  532.3     1,349.2   1,135.9 to        n/a
                                                        1,457.2
Output stage                 141    1,723.9   1,380.7   1,366.5 to        n/a
                                                        1,423.2
Repeaters without a unit     17     1,103.4   48.4      13.2 to 88.8      n/a
============================ ====== ========= ========= ================= ===========

The report's other rows are the map channels, the combiner channel, the
history buffers, the reset synchronizers and the spares, and no cell is
left to the row of cells that no rule takes. This record first gave three of
these figures otherwise. The weighted sum's 394 um and the map engine's
829 um were measured at the cells' lower-left corners, half a row (1.9 um)
under the centres that the report takes. The APB's 328 um was the mean of
all the APB's named cells at their corners, not of its weight registers,
which stand at 344.8 um. The weighted sum's group is also named E14 to E16 now, since E17
is the output stage's vid_out buffer.

T2 placed the spine by timing and wire length. The tree stage stopped with
``cts: no free site within 25.0 um of pin clk for its entry buffer``: the
APB and integrator logic had filled the rows at the middle of the south
edge. T3 keeps four rows along the south pins under a soft blockage, as
scd-w16's south band does, and both entry buffers found sites (clk 19.3 um
and pclk 16.9 um from their pins). It routed with one track of overflow on
Metal3 at (698.4, 1346.4) to (705.6, 1353.6) um, where half a routing cell
lies over the corner of u_comb_b0 and the intake's E1 outputs leave the
west strip for the map engine (``u_intake.e1_payload[3]`` and the
repeaters on such nets). T4 limits the cell density to 20% in an 80 um
band of the spine at that corner, as at the channel mouths, and routed
with no overflow. Its placement is shown in ``runs/compact_placement.png``,
drawn by ``make LEVEL=scd-compact build/compact/flow/4_place.png`` from
commit a75e69f's flow.

The cell area of each region at global route of T4 (``make
compact-region-report REPORT_STAGE=9_groute``) is given below against its
limit, with the largest units by area.

============ ========= ========= ======== ====== ================================================
Region       Rows      Cells     Density  Limit  Units by area
             (um2)     (um2)
============ ========= ========= ======== ====== ================================================
South spine  438,997   181,892   41.4%    50%    integrator 50%, APB 41%, map engine 4%
North spine  753,862   336,168   44.6%    65%    integrator 61%, map engine 11%, history input
                                                 7%, combiner 7%
West strip   80,326    27,506    34.2%    50%    intake 86%, combiner 6%, spares 5%
East strip   80,326    6,920     8.6%     50%    output stage 47%, combiner 24%, spares 15%
West column  98,464    23,019    23.4%    40%    map engine 40%, carrier 0 and 1 channels 42%
East column  98,464    24,092    24.5%    40%    map engine 34%, carrier 2 and 3 channels 39%
============ ========= ========= ======== ====== ================================================

The global route of T4 used 18.9% of Metal2, 24.8% of Metal3, 26.0% of
Metal4 and 16.7% of Metal5, and its busiest 50 um tile is 72%
(``scripts/congestion_map.py``), against 77% in scd.

3. First pass
=============

Run P1 took T4 through scan, the trees, routing, the routed repair, GDS
and spares (``make LEVEL=scd-compact flow``) and ran ``signoff run
signoff/scd_compact.toml`` on it, at commit 2aefefc. The router left no
violation and no antenna, and the SRAM branch leads the read registers by
at least 0.781 ns on routed wires after one delay buffer came out (0.681 ns
before). Every check passed but the record, since runs/signoff.csv had no
row for the level yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for scd-compact: run once with --record, and commit it
  SIGNOFF FAIL scd-compact (not signed off): 29 passed; failed: record

The figures were setup +0.901 ns, hold +0.045 ns, cell area 601,207 um2,
workload power 47.55 mW, wire length 2,493,300 um and drop 0.084% on VDD and
0.058% on VSS.

4. Closure
==========

No class of violation was left to fix. Run P2 ran the same configuration
with ``--record`` on the same final DEF (SHA-256 316db5e9...), rebuilt
unchanged after the floorplan check's and the region table's changes, and
its figures were committed::

  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS scd-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks O1 ran on the P2 layout: scan through all nine chains (5,108
flops), no control output unknown after reset (1,222 samples over 852 clk
cycles), idle power 11.6% of full load at 115 MHz, the twelve runs on the
final netlist at 8.695 ns, the clock pins' load 13.19 fF at worst (fast),
the same-edge hold 0.176 ns at worst (fast, clk to pclk), 86 complete spare
clusters with every logic cell within 141.9 um of one, port cells within
19.9 um of their pins, and the base check of release 2.3-compact with its
moved cell stopped. Each bad input failed as it must. The places of the
unit groups in section 2.2 are from ``make compact-unit-places`` on this
layout's final database.

5. Analyses
===========

5.1 The compact level at 130 MHz
--------------------------------

Run A1 timed the P2 layout once under the 130 MHz grade's constraints, on
sign-off's parasitics (``make compact-worst-paths`` and ``make
compact-endpoint-classes`` with ``GRADE=130``). This is not a target. Ten
endpoints of clk fall below zero and 29 more lie within 0.3 ns, all of them
combiner reads but one:

=============================== =========== =========== ================================================
Path                            115 MHz     130 MHz     Notes
                                (ns)        (ns)
=============================== =========== =========== ================================================
Combiner read, u_comb_b0        +0.900      -0.103      A_CLK to ``u_comb.u_chan.read_word[23]``, 5
                                                        cells, 647 um; lead 0.575 ns early against
                                                        late, 0.818 ns late against late
Combiner read, u_comb_b1        +0.913      -0.090      to ``read_word[20]``, 734 um
Video in, vid_in_ready          +0.925      -0.078      from ``u_intake.next_cell[5]``, 15 cells,
                                                        1,281 um of wire, longest 659 um
Map reads, worst and best       +1.071 to   +0.068 to   u_map_c2_b1 worst, u_map_c0_b1 best
                                +1.648      +0.645
E5 to E6 (map engine)           +1.407      +0.404      ``u_map.e6_exponent[2]`` to ``e7_norm[0]``
=============================== =========== =========== ================================================

The combiner read misses 130 MHz by about 0.1 ns, as section 13.4 of the
specification foresaw (about -0.35 ns in the plan, which counted 1.1 mm of
wire on the farthest leg; the worst leg routed is 647 um with its DOUT
buffers in the strip). vid_in_ready is the second failing path that R50
named. The intake and every cell of that path stand in the west strip
beside the pins, but the strip is 685 um long, and the path has 1,281 um of
wire, its longest leg 659 um.

5.2 scd against scd-compact
---------------------------

The table below sets scd's figures of the release run against the compact
level's, both at 115 MHz.

================================ =============================== ===============================
Figure                           scd                             scd-compact
================================ =============================== ===============================
Die                              2,376.00 x 1,583.82 um,         2,234.40 x 1,489.32 um,
                                 3,763,156 um2                   3,327,737 um2
Cell area                        602,305 um2                     601,207 um2
Workload power, typical          47.21 mW                        47.55 mW
Idle ratio at 115 MHz            11.8%                           11.6%
Setup WNS at 115 MHz, slow       +1.515 ns, a map read           +0.901 ns, a combiner read
Map reads, worst to best         +1.515 to +1.674 ns             +1.071 to +1.648 ns
Combiner reads                   +1.534 ns                       +0.900 and +0.913 ns
vid_in_ready                     +1.553 ns (worst port path)     +0.925 ns
Hold WNS, fast                   +0.053 ns                       +0.045 ns
Global route                     0 overflow, busiest 50 um tile  0 overflow, busiest 50 um tile
                                 77%                             72%
Wire length                      2,576,978 um                    2,493,300 um
Static drop, VDD and VSS         0.084% and 0.066%               0.084% and 0.058%
================================ =============================== ===============================

The compact level's die is 11.6% smaller, with the same cells, about the
same power and 3% less wire. It gives up about 0.6 ns of setup at the
reads: the combiner's banks stand 830 um apart across the spine, and the
worst map read, from u_map_c2_b1, keeps +1.071 ns against scd's +1.515 ns.
The read slacks are from ``make endpoint-classes GRADE=115`` and ``make
compact-endpoint-classes`` on each level's sign-off parasitics of R1; the
global-route figures from each level's ``9_groute`` stage of R1 read by
``scripts/congestion_map.py``; the rest from R1's sign-off reports and own
checks.

6. Release runs
===============

Release 2.3 is commit d7fe766. The runs below were made from a clean clone
of it, with the build folder under ``/var/cache`` and the lock beside the
clone, while other runs used the machine. The compact level's full deck
(R10) ran on the layout of the working tree, whose final DEF has the same
SHA-256 as the release's. Before d7fe766, the last change to the flow's
inputs moved the halo blockages and the south pin row of the three macro
plans into two procedures of the floorplan script; a rebuild of the three
levels in a copy of the tree gave the same three final DEFs, and R1 checks
them again.

=== =================================================== ==================================
Run Command                                             Result
=== =================================================== ==================================
R1  ``make signoff``                                    ``SIGNOFF PASS`` for scd, scd-130,
                                                        scd-w16 and scd-compact, 30 passed
                                                        each; every own check passed and
                                                        every bad input failed; 4,921 s
R2  ``signoff run CONFIG --release`` with               ``SIGNOFF PASS`` at each, 30
    ``signoff/scd.toml``, ``scd_130.toml``,             passed; 908, 915, 977 and 820 s
    ``scd_w16.toml`` and ``scd_compact.toml``
R3  ``make handoff``, ``handoff-check`` and             17 views, read back 5 of 5;
    ``handoff-check-bad``                               every broken view fails; 306 s
R4  the same with ``LEVEL=scd-w16``                     14 views, read back 5 of 5;
                                                        every broken view fails; 141 s
R5  the same with ``LEVEL=scd-compact``                 14 views, read back 5 of 5;
                                                        every broken view fails; 244 s
R6  ``make antenna-strict``, ``w16-antenna-strict``     31 rules, 0 markers on each;
    and ``compact-antenna-strict``                      974, 974 and 816 s
R7  ``.ci/run`` from a clean clone, empty HOME          20 passed, 0 failed, 708 s
R8  ``make compact-worst-paths``,                       the same figures as A1 and
    ``compact-endpoint-classes`` (115 MHz and           section 5; region densities as at
    ``GRADE=130``), ``compact-skew`` and                global route
    ``compact-region-report REPORT_STAGE=final``
R9  ``make skew SKEW_SPEF_DIR=build/signoff-full/       18 rows
    parasitics``
R10 ``signoff run signoff/scd_compact_fulldeck.toml     ``SIGNOFF OPEN``, drc open on
    --record``                                          TM2.c alone; 1,770 s, 1,761 s of
                                                        it the deck
=== =================================================== ==================================

The closing lines of R1's four sign-off runs and of the checks that follow
them are given below.

::

  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-w16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  fast     clk  to pclk  4697 to   411 registers, worst hold   0.155 ns at u_apb.sweep_copy[10]$_DFF_PP0_/D ok
  domain-hold-bad: a least margin of 1 ns fails, as it must
  eco: build/flow/final.def has the SHA-256 recorded at release 2.0
  eco: build/base_1_4/build/flow/final.def has the SHA-256 recorded at release 1.4
  eco: build/w16/flow/final.def has the SHA-256 recorded at release 2.2-w16
  check_idle_power: PASS, idle power is 11.6% of full load
  check_bench_netlist: PASS, 12 of 12 runs at clk 8.695 ns
  fast     clk  to pclk  4697 to   411 registers, worst hold   0.176 ns at u_apb.u_pending_sync.first_stage$_DFF_PP0_/D ok
  region-report-bad: limits of 10% stop the report, as it must
  eco: build/compact/flow/final.def has the SHA-256 recorded at release 2.3-compact

Every figure of R1 equals the run that it repeats: scd's and scd-130's
those of releases 2.0 to 2.2 (power 47.21 and 53.17 mW, setup +1.515 and
+0.512 ns, hold +0.053 ns), scd-w16's those of release 2.2 (power
51.69 mW, setup +0.851 ns, hold +0.049 ns) and scd-compact's those of P2
(power 47.55 mW, setup +0.901 ns, hold +0.045 ns). The record check
compared each with ``runs/signoff.csv`` and passed at each level. The
same-edge hold is now judged on every layout: 0.155 ns on scd, 0.179 ns on
scd-w16 and 0.176 ns on scd-compact at worst, each at the fast corner.

R10's only open item is TopMetal2's global density, as on the other
levels::

  OPEN  drc          3 of 4 items passed, 1761 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1117.20, 744.66) in scd_top
  SIGNOFF OPEN scd-compact-fulldeck (not signed off): 28 passed; open: drc

The commits after d7fe766 change documents, records and sign-off comments,
and in commit c3bfc85 two inputs of the flow, ``flow/regions.tcl`` and
``flow/floorplan_compact.tcl``, with no change of function: the rows of a
box are measured by one procedure for the plan and the report, an unused
variable is taken out, and the strips' first row has a name of its own.
In run V1 the three levels rebuilt from that tree in a copy gave the final DEFs
c2171d33..., f6d952f7... and 316db5e9... again, and ``make
compact-region-report`` and ``compact-region-report-bad`` at 9_groute gave
the figures of section 2.2. The release runs were not repeated on it.

Run V2, at commit 664a313, ran ``make compact-unit-places`` on the final
database of the release runs' build folder, read in place with
``REPORT_FLOW_DIR``, and wrote the table of section 2.2 in 4 s. ``make
compact-unit-places-bad`` saw a rule ahead of the others that no cell fits
stop it::

  Error: unit_places.tcl, 156 unit_places: no cells in group nothing
  unit-places-bad: a group that no cell fits stops the report, as it must

7. Not run or open
==================

* The compact level is offered at 115 MHz only; at 130 MHz its combiner
  reads and vid_in_ready fail (A1), which is an analysis and not a target.
* Only the intake and the output stage are held in regions through global
  placement. The planned arrangement with every unit in its region failed
  (T1) and was not tried again with other boxes or limits, so the spine's
  arrangement is the placer's.
* T1 to T3 ran on the working tree before commit a75e69f, with the settings
  that the table of section 2.2 gives, and are not kept as commits.
* The compact level has the metal-only base check of its release and no
  sign-off configuration of its own for a metal-only change; neither has
  scd-w16.
* The full deck of the compact level (R10) ran on the working tree's layout
  with the release's final DEF, not in the release clone.
* ``make compact-unit-places`` ran after the release (run V2), not in the
  release runs, and section 2.2's places are its figures.
* The sign-off command's rtl check left 650 of 18,634 compare points of the
  compact level on 20,000 random cycles in R1, as for scd; the netlist
  read-back of R5 proves the routed netlist equal to the RTL with
  ``scan_en`` held at 0.
