.. ============================================================================
.. antenna_strict.rst : the stricter antenna deck on the final GDS
.. ============================================================================

==================================================
Run record: stricter antenna deck on scd
==================================================

1. Runs
=======

The kit's antenna deck counts a gate as protected when a diode joins its net
at any metal level, so a wire that only a higher metal ties to its diode
passes. The stricter copy of the kit notes takes the diode into each level's
ratio instead. ``scripts/antenna_strict.py`` writes that copy from the kit's
deck at run time, and fails if any of its edits does not match exactly once.
``make antenna-strict`` runs it on the GDS that ``make signoff`` built, in
``build/antenna-strict``, with a time-out of one hour, and fails on any
marker or an unread report. The runs are listed below.

===== ================================================ =========== ============================================
Run   GDS                                              Time        Result
===== ================================================ =========== ============================================
a1    filled GDS of release 1.0 (flow of commit        8 min 30 s  31 rules, 0 markers
      d720b09)
a2    one 1.0 x 0.5 um gate on a 30 x 30 um Metal1     3 s         7 markers, Ant.b_Metal1 to
      plate without a diode                                        Ant.b_TopMetal2; the target fails
      (``make antenna-strict-bad``)
a3    filled GDS of the 1.1 candidate of commit        11 min 31 s 31 rules, 0 markers
      6b9b4a3, beside its sign-off record run
a4    filled GDS of release 1.1 (commit 644104a),      11 min 11 s 31 rules, 0 markers
      beside its release run
a5    filled GDS of release 1.2 (commit ffdadca),      11 min 31 s 31 rules, 0 markers
      beside its release run
a6    filled GDS of the metal-only change of release   8 min 55 s  31 rules, 0 markers
      1.3 (commit abffde6), beside its release run
===== ================================================ =========== ============================================

2. Result
=========

The stricter deck found no marker on the GDS of release 1.0, of the first
1.1 candidate, of release 1.1, of release 1.2 or of the metal-only change of
release 1.3, whose 12 rerouted nets could get no new diode, and each antenna
ratio of the block therefore holds without counting a diode that only a
higher metal joins.
Every input of the block has its own diode at its pin, and the block's own
routes were repaired against the kit's antenna rules in the flow. The deck
was shown to fail on a gate tied to a large Metal1 plate without a diode
(a2), where it marked the rule at every metal level from Metal1 up, since
the plate's area counts at each level. The run takes about 9 minutes alone
and 11 minutes beside a sign-off run; the target's time-out is one hour.

3. Not checked
==============

The deck reads the block alone. The chip's wires that reach the block's
pins are judged only when the chip's own GDS is read, with the block's
diodes and the LEF's antenna figures in it.
