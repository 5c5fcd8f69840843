.. ============================================================================
.. release_2_3.rst : release 2.3, scd in the compact outline
.. ============================================================================

=================================================
Run record: release 2.3, scd in the compact outline
=================================================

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
2,234.40 by 1,489.32 um, 3,327,782 um2 against the limit of 3,360,000 um2
(R51). The floorplan log lists the area of each unit, from which the
regions were sized. The main units are given below.

=========================== ============ =========================================
Unit                        um2          Region planned
=========================== ============ =========================================
u_integ, less its buffers   251,060      spine (the integrator)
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
regions held apart units that exchange many bits. Where the placer arranged
the spine freely (T4, below), the weighted sum (the active weights and E14
to E17) stands beside the APB's configuration registers that hold its
weights, at a mean y of 394 um against the APB's 328 um, and the map engine
(E4 to E7) between the channel mouths, at a mean y of 829 um; T1 had put
the one north and the other south of y = 551 um. The regions were
therefore kept only for the two units whose place the ports fix (R50).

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

The figures were setup +0.901 ns, hold +0.045 ns, cell area 601,210 um2,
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
moved cell stopped. Each bad input failed as it must. The mean y of each
group above was read from the final DEF's placements by a one-off awk
command over the registers' names, which the repository does not keep.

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
