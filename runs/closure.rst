.. ============================================================================
.. closure.rst : outline, sign-off library, margins and supply feed
.. ============================================================================

=====================================================
Run record: closure of scd on the frozen RTL
=====================================================

1. Locked limits and outline
============================

The locked limits now hold the outline frozen with the RTL as a goal on
``die_area_um2`` (at most 3,775,100 um2) and the cells ceiling at 44,000,
twice the measured planned size of about 22,000 logic cells at
``STAT_COUNT`` 17. The core stays at 2,341.44 x 1,561.14 um, which is 3:2
and gives 52.99% starting utilization. The die was 2,372.16 x 1,591.38 um
(1.4906:1), because both margins were 15 um or so. ``flow/floorplan.tcl``
now takes the y margin as the smallest whole number of rows above 11 um
(11.34 um, three rows, since the rows snap to that grid) and the x margin
as the whole number of sites that makes the die 3:2 (17.28 um, 36 sites).

=============== ====================== ======================
Figure          Before                 After
=============== ====================== ======================
Die             2,372.16 x 1,591.38 um 2,376.00 x 1,583.82 um
Ratio           1.4906:1               1.5002:1
Die area        3,775,008 um2          3,763,156 um2
Core            2,341.44 x 1,561.14 um unchanged
=============== ====================== ======================

The width is 0.27 um more than 1.5 times the height, under one site
(0.48 um), and the height 0.18 um more than two thirds of the width, under
one row (3.78 um). ``ci-floorplan`` holds the die to that and shows the
check failing on a copy of the floorplan whose die is 30 um too tall:

::

  ok   die 2376.00 x 1583.82 um, 1.5002:1
  FAIL die 2376.00 x 1613.82 um is not 1.5:1 within one site and one row
  ci-floorplan: the die 30 um too tall fails the check, as it must

2. Standard-cell Liberty of the sign-off command
================================================

``make worst-paths`` on the layout of commit c1a783e gave a setup slack of
+0.405 ns where sign-off had reported +0.694 ns. The sign-off command read
the stock flow platform's copy of the standard-cell Liberty, revision 0.1.3,
while the flow and the hand-off models read the kit's own, revision 0.1.4
(*Run record: worst paths and clock slew of scd*). The configuration now names the kit's files for
the three corners, so the block is signed off with the library that it is
built and modelled with. On the layout of commit c1a783e that library gives
+0.405 ns of setup slack and +0.098 ns of hold slack at the fast corner.

3. Hold margin on the SRAM inputs
=================================

Hold repair gives the SRAM clock pins 0.10 ns of extra hold uncertainty
(``macro_hold_margin`` in ``flow/config.tcl``), on top of the 0.05 ns of the
constraints, for the repair only. The margin is a setting of the flow. It is
kept because the SRAM inputs have the largest hold times of the block
(1.03 ns at the slow corner and 0.40 ns at the fast one) and are repaired on
estimated wires, before the routes and the extraction that sign-off reads.
``make macro-hold`` measured the effect on the layout of commit 6af2e73, on
all 584 timed SRAM inputs. The table below gives the worst hold slack at
those pins in mode func.

================================ ============ ============
Parasitics                       Slow (ns)    Fast (ns)
================================ ============ ============
Estimated, after the tree        +0.137       +0.129
Flow's extraction, after the ECO +0.268       +0.168
Sign-off's SPEF                  +0.293       +0.145
================================ ============ ============

Between the repair's estimate and sign-off the worst SRAM input gained
slack at both corners (0.16 ns slow, 0.02 ns fast), so the estimate's error
did not use the margin up on this layout. The flow was not tried without
the margin, so whether the block needs it is not measured.

4. Supply feed
==============

The drop analysis feeds each rail where the chip's TopMetal2 straps cross
the block's TopMetal1 straps. The sign-off configuration feeds every strap
each 100 um along y (``signoff/scd.feed.toml``). ``signoff/scd_edgefeed.toml``
feeds each strap only at its two ends, one micron inside the north and south
edges, which is the coarsest feed that a chip can give without running a
strap across the block.

=========================== ============= ============= =======================
Feed                        VDD           VSS           Run
=========================== ============= ============= =======================
Every strap each 100 um     0.068%        0.063%        ``scd.toml``, full run
                            (0.81 mV)     (0.75 mV)
Strap ends only             0.339%        0.334%        ``scd_edgefeed.toml``,
                            (4.07 mV)     (4.01 mV)     ``--only power,ir``
=========================== ============= ============= =======================

Both ran on the layout of the flow of commit 6af2e73, at the typical corner
with the bench's workload (47.69 mW).

With the feed at the strap ends only, the block's drop is 0.34% of the
supply, under an eighth of the 3% that each rail may lose, so the block
needs no more than that feed. The integration notes state both figures.

5. Full DRC deck
================

The kit's extra and density rules ran from ``signoff/scd_fulldeck.toml``.
Before fill only density rules failed; with the fill of ``make gds`` only
TM2.c fails, because TopMetal2 is the chip's (*Run record: full DRC deck of scd*).

6. Sign-off of the final layout
===============================

The first full run on the new layout, so-c1 (flow of commit 1f1236a), failed
two checks. Its drop analysis read feed points at the strap positions of the
earlier die, because the run started before the feed points were written
again, and its record check compared the figures with those of the layout
of commit c1a783e. The second, so-c2 (flow of commit 6af2e73, each diode at
its pin), failed only the record check, on three figures that the layout had
moved on purpose:

::

  fail excepted_endpoints: 4064, recorded as 4056 (within 0.02)
  fail setup_slack_ns: 0.89155, recorded as 0.6939 (within 0.174)
  fail wire_length_um: 2.614e+06, recorded as 2.396e+06 (within 4.79e+04)

The run with ``--record`` on the filled layout of the flow of commit 50c3e23
wrote the new figures to ``runs/signoff.csv`` and ended as follows:

::

  PASS  slack        39 of 39 items passed, 83 s
  PASS  ir           2 of 2 items passed, 432 s
  PASS  lvs          10 of 10 items passed, 535 s
  PASS  drc          3 of 3 items passed, 587 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS scd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below compares the main figures with those of the layout of
commit c1a783e. The slacks of that layout are on the older Liberty.

================================ ================= =================
Figure                           Commit c1a783e    Flow of 50c3e23
================================ ================= =================
Setup WNS, func, slow            +0.694 ns         +0.892 ns
Hold WNS, fast                   +0.119 ns         +0.073 ns
Cell area                        586,276 um2       592,728 um2
Wire length                      2.396 m           2.614 m
Power, typical, workload         47.14 mW          47.69 mW
Drop, VDD and VSS                0.092%, 0.069%    0.068%, 0.063%
Idle power ratio                 12.1%             11.5%
Tightest global-route area       99%               86%
================================ ================= =================

The own checks passed on the same layout (``make own-checks``): 9 of 9 scan
chains shifted with all 5,108 flops, no control output was unknown after
reset, and idle power was 3.822 mW against 33.306 mW at full load (11.5%).

7. Clean clone
==============

``make signoff`` from a clean clone of commit d720b09 rebuilt every stage to
the filled GDS in 776 s and ended as follows, with the figures of the run
above within the recorded ones:

::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  FIGURE scan_chains_passed 9
  FIGURE xreset_unknown_samples 0
  FIGURE idle_power_ratio_pct 11.5

The release run and the hand-off views of that clone are in
*Run record: release 1.0 of scd*.
