.. ============================================================================
.. w16_handoff.rst : hand-off views and antenna deck of scd-w16
.. ============================================================================

======================================================
Run record: hand-off views of scd-w16
======================================================

1. Runs
=======

The derivative scd-w16 (top module ``scd_w16_top``, ten 1024x16 SRAMs) is
taken into the chip's library beside scd, so it gets its own hand-off views,
named by its top module, with the SDC of the 115 MHz grade only. The make
targets of the hand-off and of the stricter antenna deck take the level, and
scd's commands, file names and six SDC views are unchanged. The runs were
made on commit 6b4b619 (hand-off) and 6aec93d (antenna deck), on four
threads, with at most two runs at once. They are listed below.

=== ============================================== ==================================
Run Command                                        Result
=== ============================================== ==================================
H1  ``make LEVEL=scd-w16 final gds``               layout and filled GDS, die
                                                   2,398.56 x 1,598.94 um
H2  ``signoff run signoff/scd_w16.toml --only      54 of 54 items, setup +0.691 ns,
    slack --out build/w16/signoff-full``           hold +0.051 ns, 162 s
H3  ``make LEVEL=scd-w16 handoff``                 14 views in ``build/w16/handoff``,
                                                   37 s
H4  ``make LEVEL=scd-w16 handoff-check``           4 passed, 1 failed (grid), 35 s
H5  ``make LEVEL=scd-w16 handoff-check-bad``       each broken view fails for its
                                                   reason, 65 s
H6  ``make LEVEL=scd-w16 antenna-strict``          31 rules, 0 markers, 784 s
H7  ``make LEVEL=scd-w16 antenna-strict-bad``      ``Ant.b_Metal1`` 1 marker, the
                                                   target fails as it must
H8  ``make final gds``, ``signoff run              scd's 17 views, read back 5 of 5
    signoff/scd.toml --only slack --out
    build/signoff-full``, ``make handoff``,
    ``make handoff-check`` and ``make
    handoff-check-bad``
=== ============================================== ==================================

2. Read-back of the derivative's views
======================================

The five checks of H4 gave the figures below.

======= ======= ===========================================================
Check   Verdict Figures
======= ======= ===========================================================
lef     PASS    BLOCK 2,398.56 x 1,598.94 um, the DEF's die; 405 signal
                pins on the edges and pitches of the flow (north 260 at
                3.84 um, south 105 at 4.80 um, east and west 20 at
                9.66 um); antenna figures on 405 of 405; 32 VDD and 31 VSS
                straps on TopMetal1, 2.2 um at 75.6 um; nothing on
                TopMetal2
grid    FAIL    7 faults, section 3
liberty PASS    6 models; largest difference 5.5 ps at slow
                (``vid_in_ready``) and 2.5 ps at fast (``apb_paddr[10]``),
                tolerance 20 ps
sdc     PASS    3 views, 2,605 object names in func and shift and 2,603 in
                capture, none unmatched; worst setup and hold at slow
                +0.710 and +0.229 ns (func), +1.918 and +0.229 ns (shift),
                +23.749 and +0.177 ns (capture)
netlist PASS    132,353 instances equal to the RTL of scd_w16_top with
                ``scan_en`` held at 0
======= ======= ===========================================================

The broken views of H5 each failed their check with the lines below. The
grid case shows its own fault, but on this abstract the grid check fails
without it as well.

::

  FAIL obstruction on TopMetal2, which is left to the chip
  FAIL VSS has no full-height pin strap on TopMetal1
  FAIL vid_in_valid: setup slack differs by -100.0 ps
  FAIL matches nothing: get_ports vid_in_vaild
  equivalence exit   1 (log build/w16/handoff/readback/bad/netlist/equiv.log)

3. Grid trial
=============

The trial placed TopMetal2 straps 15 um wide, each net every 100 um, VDD
from 20 um and VSS from 70 um, over the abstract. Every crossing of a strap
with a full-height TopMetal1 strap of its net has its via, 512 for VDD and
496 for VSS, and ``check_power_grid`` finds both nets connected. The check
fails on the lines below.

::

  FAIL VDD via at (1488.04, 666.32) is off the straps and pins of its net, 3 cuts
  FAIL pdngen could not place 1 vias, listed in build/w16/handoff/readback/grid/failed_vias.rpt
  FAIL feed VDD: 528 points, 512 on a via within 0.50 um; 513 vias, 512 under a feed point
  FAIL feed VSS: 560 points, 496 on a via within 0.50 um; 496 vias, 496 under a feed point

The cause is a set of short TopMetal1 pieces in the derivative's grid,
beside the SRAM rows and off the 75.6 um pitch, which scd's grid does not
have. The final DEF draws them as stripes of the supply nets, so the
abstract carries them as pin shapes. They are listed below.

==== ========== =========================================================
Net  x (um)     y (um)
==== ========== =========================================================
VDD  1,438.04   438.26 to 454.23, 604.17 to 620.14, 990.14 to 1,013.67
VSS  19.88,     434.48 to 450.45, 600.39 to 623.92
     471.32,
     1,912.28,
     2,366.00
==== ========== =========================================================

The feed points of ``signoff/scd_w16.feed.toml`` were written by
``scripts/power_sources.py``, which takes every x at which a net has a
TopMetal1 stripe and puts a point every 100 um over the whole height there.
The file therefore holds 16 VDD points at x 1,438.04 um and 64 VSS points at
the four VSS positions that lie on no TopMetal1 of their net. The VDD strap
at y 620 um overlaps the piece that ends at 620.14 um by 7.6 um, and the grid
generator put a via on it, which the trial counts as off the pins because it
accepts full-height straps only. The VDD strap at y 1,020 um overlaps the
piece that ends at 1,013.67 um by 1.17 um, too little for a TopVia2, and
that via was refused.

Neither the layout nor the feed file was changed. The same feed points are
the sources of the derivative's drop analysis in ``signoff/scd_w16.toml``,
so the 80 points off the straps reach that figure too. Removing them from
the feed file, and either keeping the pieces out of the derivative's grid or
moving the chip's straps off them, is left to a decision on the derivative's
grid.

4. Stricter antenna deck
========================

The deck ran on ``build/w16/flow/final.gds`` with top cell ``scd_w16_top``,
in ``build/w16/antenna-strict``, on one core beside the sign-off and
hand-off runs. It gave 0 markers in all 31 rules in 784 s. The deck's bad
case, one gate on a Metal1 plate without a diode, gave the line below and
failed the target, as it must.

::

  FAIL Ant.b_Metal1         1 markers

5. scd
======

``make -n handoff handoff-check`` prints the same commands before and after
the change. The read-back rules themselves now pass the top module to the
Liberty comparison, the netlist proof and the broken copies, where scd's
name was fixed before. In H8 the hand-off of the base commit 2580104 and of
the new rules, made from the same layout and parasitics, are equal byte
for byte in all 17 views and the antenna table, and the 15 read-back reports
of both are equal. scd's check gave the lines below.

::

  readback_liberty slow func: PASS, 0 faults, largest difference 2.6 ps at vid_in_ready, tolerance 20 ps
  readback_liberty fast func: PASS, 0 faults, largest difference 3.9 ps at apb_paddr[7], tolerance 20 ps
  5 passed, 0 failed

6. Not checked in these runs
============================

The derivative's full sign-off, its drop analysis with these feed points,
the kit's full DRC deck on its GDS and a chip grid other than the trial's
were not run in H1 to H8.

7. Rerun on the mended grid
===========================

The grid trial's failure came from the floorplan: gaps whose rows missed a
strap of one net, where the grid generator added short pieces (*Run
record: release 2.2, the derivative scd-w16*, section 3). With the end gaps
as wide as the halo and the strap rule checked by the macro plan, every
TopMetal1 strap runs the full height. On the layout of commit a1dc9a9 and
the parasitics of run P4 of that record, ``make w16-handoff``, ``make
w16-handoff-check`` and ``make w16-handoff-check-bad`` gave the lines below.

::

  readback_lef: PASS, 0 faults
  readback_grid: PASS, 0 faults
  pins VDD 32 full-height straps on TopMetal1, x 29.44 to 2373.04 um in the block
  pins VSS 31 full-height straps on TopMetal1, x 67.24 to 2335.24 um in the block
  readback_liberty slow func: PASS, 0 faults, largest difference 4.0 ps at apb_paddr[7], tolerance 20 ps
  readback_liberty fast func: PASS, 0 faults, largest difference 3.2 ps at apb_paddr[6], tolerance 20 ps
  readback_sdc func: PASS, 0 faults
  readback_netlist: PASS, the netlist equals the RTL with scan held off
  5 passed, 0 failed
  handoff-check-bad: every check fails on its broken view, as it must

The stricter antenna deck on that layout's GDS (``make
w16-antenna-strict``) found 0 markers in 31 rules in 785 s, and its bad case
failed as it must.
