.. ============================================================================
.. release.rst : release 1.0 of scd, runs from a clean clone
.. ============================================================================

=====================================================
Run record: release 1.0 of scd
=====================================================

1. Runs
=======

Commit d720b09 was cloned into an empty folder beside the project, with an
empty ``build/``, and the commands of the table below ran there one after
the other on four threads, the release run beside the hand-off targets.
``.ci/run`` ran in a second clean clone of the same commit at the same
time, with an empty ``HOME``.

================================================ ========== ===============
Command                                          Time       Result
================================================ ========== ===============
``make signoff``                                 776 s      ``SIGNOFF PASS``,
                                                            own checks pass
``signoff run signoff/scd.toml --release``       593 s      ``SIGNOFF PASS``
``make handoff``                                 24 s       every view
``make handoff-check``                           23 s       4 passed,
                                                            0 failed
``make handoff-check-bad``                       48 s       each check fails
                                                            on its broken view
``.ci/run`` (``make ci``)                        221 s      6 passed,
                                                            0 failed
================================================ ========== ===============

``make signoff`` rebuilt every stage from synthesis to the filled GDS and
then ran the sign-off command and the own checks.

2. Release run
==============

The release run judged the layout that ``make signoff`` had built. It ended
as follows:

::

  PASS  slack        39 of 39 items passed, 77 s
  PASS  ir           2 of 2 items passed, 449 s
  PASS  lvs          10 of 10 items passed, 535 s
  PASS  drc          3 of 3 items passed, 589 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``make signoff`` and of ``runs/signoff.csv``:
setup slack +0.892 ns at the slow corner, hold slack +0.073 ns at the fast
corner, 592,728 um2 of cells, 2.614 m of wire and 47.69 mW on the workload.
The extra rules, which a release of this size leaves out, ran clean on the
same flow's GDS in the full-deck configuration (*Run record: full DRC deck of scd*).

3. Hand-off views
=================

``make handoff`` wrote the views from the layout and the sign-off command's
parasitics of that clone, and ``make handoff-check`` read each back
(*Run record: read-back of the hand-off views of scd* describes the checks). The abstract read back as
follows:

::

  macro scd_top, class BLOCK, size 2376.00 x 1583.82 um
  north    260 Metal4        690.72    1685.28       3.84       3.84       3.84
  south    105 Metal4        789.60    1288.80       4.80       4.80       4.80
  east      20 Metal3       1244.88    1428.42       9.66       9.66       9.66
  west      20 Metal3       1244.88    1428.42       9.66       9.66       9.66
  antenna figures on 405 of 405 signal pins
  VDD  POWER   31 straps on TopMetal1, width 2.2 um, pitch 75.60 um, first at x 29.78
  VSS  GROUND  31 straps on TopMetal1, width 2.2 um, pitch 75.60 um, first at x 67.58
  obstruction TopMetal2 none

The models differ from the flat block on the same parasitics by at most
7.0 ps at the slow corner and 3.3 ps at the fast one (``apb_paddr[7]``,
tolerance 20 ps), both modes' constraints read without a warning or an
unmatched object, and the routed netlist is equal to the RTL with scan held
off.

4. Not checked
==============

Whether the chip's grid tool drops vias onto the TopMetal1 supply pins under
the abstract's TopMetal1 obstruction was not tried. The stricter antenna
deck of the kit notes was not run.
