.. ============================================================================
.. synthesis_size.rst : cell counts of the first synthesis by STAT_COUNT
.. ============================================================================

==========================================
Run record: size of the first synthesis
==========================================

1. Run
======

The complete RTL (last RTL commit 85357f0) was synthesized at the slow corner
with the technology LEF, the keep register policy and same-polarity
registers, for four values of ``STAT_COUNT``. Logic cells are counted in the
netlist without buffers, ties and the ten macros, as the plan counts size.

2. Counts
=========

The table below gives the counts and the core that 53% starting utilization
at 3:2 would give each netlist.

=========== ======== ======== ======= ===== ============ ============= ===========
STAT_COUNT  Cells    Logic    Buffers Ties  Flip-flops   Cell area     Core width
                                                         (um2)         at 53% (um)
=========== ======== ======== ======= ===== ============ ============= ===========
4           13,534   12,523   990     11    3,329        263,930       2,238.4
8           16,331   15,275   1,035   11    3,816        311,532       2,268.3
12          19,310   18,079   1,210   11    4,312        360,733       2,298.8
17          23,166   21,872   1,273   11    5,105        430,310       2,341.3
=========== ======== ======== ======= ===== ============ ============= ===========

3. Findings
===========

No value in the accepted range reaches the planned 30,000 logic cells. The
largest, 17, gives 21,872, although its cell area (0.43 mm2) is close to the
plan's 0.41 mm2. At the default of 8 the design has about half the planned
instances.

The facing macro pairs need a core at least 3 x 685.49 + 2 x 100 = 2,256.47
um wide. At ``STAT_COUNT`` 4 the 53% core is 2,238.4 um wide, so the
floorplan stops with an error rather than widen the core. At 8 the margin is
12 um, about 1.2% of the cell area, so a smaller netlist at 8 would also stop
the floorplan.

Every synthesis keeps the RTL's 60 clock gates (at 8). It warns once that a
choice in front of what may be a synchronizer's first stage is built of
gates, which the crossing check of sign-off will have to accept.

4. Not checked
==============

Whether the testbench passes on this RTL was not part of the run. Timing of
the synthesized netlist is only the synthesis estimate; the placed figures
stand in the placement record.
