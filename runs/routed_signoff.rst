.. ============================================================================
.. routed_signoff.rst : clock tree, routing, ECO and the first full sign-off
.. ============================================================================

=================================================
Run record: routed block and full sign-off of scd
=================================================

1. Run
======

The flow ran from synthesis to GDS at ``STAT_COUNT`` 17 (21,864 logic cells)
with four threads, and the sign-off command judged the result in both modes.
The stages after detailed placement took the times in the table below, and
the whole flow took about a minute.

================ ========= =====================================================
Stage            Time (s)  Work
================ ========= =====================================================
7_cts            4         register trees of clk and pclk, SRAM clock branch
8_timing         9         SDC read behind the tree, setup and hold repair
9_groute         4         global route, hold repair, judged route, antennas
10_route         7         detailed route, antennas, fill
11_eco           9         macro lead and repair on extracted wires
================ ========= =====================================================

A full sign-off run took 7 minutes (DRC 6.7 and LVS 6.8 of them, side by
side), with the extra IHP rules left out as ``[decks] extra_rules = false``
says. Each run prints that note.

2. Clock tree
=============

The tree builder balances the 4,697 register sinks of clk in 11 levels and
the 411 of pclk in 8. The 20 SRAM clock pins are taken off clk before the
tree and hung on a branch of their own from the clock entry, with buf_8
delay steps at its root. The stage sets the clock lead to 0.71 ns on estimated
wires, and the ECO measures it again on extracted wires (0.66 ns) and keeps
it, since one step is 0.1 ns. On sign-off's parasitics the clock lead is 0.71 ns.

The table below gives sign-off's clock figures at the slow corner in mode
func. ``make skew SKEW_SPEF_DIR=build/signoff-full/parasitics`` gives each
clock's late arrivals by mode and corner on the same parasitics.

============================== ============
Figure                         Value
============================== ============
Mean register arrival, clk     2.132 ns
Mean register arrival, pclk    1.537 ns
Register skew, clk             0.204 ns
Port register spread           0.089 ns (limit 0.5)
Worst clock slew at typical    68 ps (limit 150)
============================== ============

3. Global route
===============

The first global routes overflowed on a few gcell edges in three places: in
the integrator's rank logic under the history pins, at the west mouth of the
combiner channel, and in the corridors between the combiner pair and the
macro columns, which carry all traffic between the south spine and the north
band. The router's final table before the fixes read:

::

  Total          1894515        321296           16.96%             2 /  2 / 25
  [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.

Placement is now routability-driven, aimed at 80% of the routing capacity.
The clock trees have no wide spacing rule, which took two of the four tracks
beside the combiner macro. Every layer gets the kit's adjustment of 0.3 in
place of 0.65 and 0.5 on Metal2 and Metal3, since detailed routing takes
seconds here. The router's rounds are set, so it does not stop early. The
judged route, made after hold repair, reads:

::

  Total          1987106        328126           16.51%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (1584.0, 720.0) (1612.8, 748.8) um: 99% of what detailed routing can fill

The tightest area lies in the east corridor, at 99%, so small changes of the
netlist can bring back an edge of overflow. The stage then stops, as it did
once during these runs. ``reports/9_groute_map.txt`` maps the demand by
50 um tile.

4. Extraction
=============

After the first route the stage reports showed the clock tree 0.6 ns faster
than before routing and hold on the SRAM ``B_DIN`` inputs at -0.21 ns, while
sign-off found hold met. The layout tool hands extracted parasitics to the
timer only with ``-for_timing``; without it the timer used wires of no
capacitance:

::

  Net clknet_0_clk
   Wire capacitance: 0.0000      (without -for_timing)
   Wire capacitance: 0.1103      (with -for_timing)

Every routed stage, the skew table and the hand-off models now extract
through a hook that gives the option. With it, the flow's own extraction
reads the macro lead 0.05 ns below sign-off's parasitics (0.66 against
0.71 ns).

5. Sign-off
===========

Seven full runs were made. The run started at 20:33 was stopped, because an RTL
commit rebuilt the synthesized netlist under it. The table below gives the
checks that failed in each run.

===== ====================================== ======= ===========================================
Run   Layout                                 Passed  Failed
===== ====================================== ======= ===========================================
1     first detailed route                   22      electrical, power, ir, gatesim, rtl,
                                                     coverage, mutants, record
2     ECO, port buffers, scan output gates   22      parasitics, gatesim, power, ir, rtl,
                                                     coverage, mutants, record
3     gates renamed, extraction hook         27      coverage, mutants, record
4     buf_8 delay steps                      26      electrical, coverage, mutants, record
5     port buffers kept, flat adjustment     29      record
6     as run 5, with ``--record``            25      bench, coverage, mutants, gatesim
7     as run 5, ECO hold table added         30      none: ``SIGNOFF PASS``
===== ====================================== ======= ===========================================

The layout's failures and their fixes were the following.

* Run 1, electrical: ``85 ports meet logic with no buffer or pad between:
  apb_paddr[10], ...``. The flow now buffers every port before repair.
* Runs 1 and 2, power and ir: ``MISMATCH workload: scan_out 060 in
  functional mode``. The stitched chain ends drove the scan outputs, which
  the RTL ties low. An AND with ``scan_en`` now stands in front of each.
* Run 2, parasitics: ``20 of 32621 loaded nets have no or partial
  parasitics: ... scan_out[0]_gated``. Names with the port's bracketed index
  were read as bus bits; the gates are now named by chain number.
* Run 4, electrical: ``1 ports meet logic with no buffer or pad between:
  vid_in_valid``. Setup repair after the tree had removed that port's buffer;
  the port buffers are now left untouched by later repairs.

gatesim, power, ir and rtl also failed in runs 1 and 2 because the bench
model and design.json elaborated ``STAT_COUNT`` 8. They passed once the RTL
default and the bench's model followed 17. coverage and mutants passed once
the bench was extended. record failed until run 6 wrote ``runs/signoff.csv``.
In run 6 the bench had gained a sweep of minimum-length resets, which fails
on the RTL as well as on both netlists, so it is the bench's or the RTL's
to settle:

::

  FAIL  bench        14 of 16 items passed, 56 s
          fail run/test=resets,seed=1: BENCH FAIL, after: [89873.3 ns] MISMATCH resets:
          no output beat in the 100 cycles after recovery

The bench was corrected before run 7, which judged the same layout, rebuilt
from the committed flow, and ended as follows:

::

  PASS  slack        39 of 39 items passed, 68 s
  PASS  lvs          10 of 10 items passed, 447 s
  PASS  drc          3 of 3 items passed, 451 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing is on the pending list. ``make signoff`` then repeated the pass and
ran the project's own checks: the scan shift and the reset from X passed, and
the idle power check stopped before simulating, because the bench's model no
longer fixes ``STAT_COUNT`` in a local parameter:

::

  check_idle_power: FAIL, tb/scd_model.sv sets STAT_COUNT 0 times, not once

Run 5 ended as follows:

::

  PASS  slack        39 of 39 items passed, 67 s
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed, 407 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL scd (not signed off): 29 passed; failed: record

6. Result
=========

The table below gives sign-off's figures on the final layout (runs 5 and 7).

=============================== ================= =================
Figure                          func              shift
=============================== ================= =================
Setup WNS, slow                 +0.694 ns         +5.835 ns
Setup WNS, typical              +2.378 ns         +6.911 ns
Setup WNS, fast                 +2.842 ns         +7.492 ns
Hold WNS, slow                  +0.326 ns         +0.326 ns
Hold WNS, typical               +0.212 ns         +0.212 ns
Hold WNS, fast                  +0.119 ns         +0.119 ns
=============================== ================= =================

No endpoint fails, so TNS is 0 in every mode and corner. Of the 3,080 SRAM
inputs, the 584 address, enable, mask and ``B_DIN`` pins are timed, and the
others are tied. On the flow's extraction the worst hold among them is
+0.326 ns at the slow corner and +0.186 ns at the fast one
(``reports/11_eco_macro_hold.txt``):

::

  pin                                            slow       fast
  u_map_c0_b0.u_macro/B_DIN[31]                 0.353      0.186
  u_map_c0_b1.u_macro/B_DIN[29]                 0.326      0.188

The layout figures are listed below.

=============================== ================================
Figure                          Value
=============================== ================================
Global route overflow           0 (both routes of 9_groute)
Router violations               0
Antenna violations              0 (31 diodes at global route)
DRC, LVS                        0 markers, 0 faults
IR drop, VDD and VSS            0.092% (1.1 mV), 0.069% (0.8 mV)
Power, workload at typical      47.1 mW (macros 16.4, clock 7.4)
Cell area, utilization          586,276 um2, 57.3%
Wire length, vias               2.40 m, 254,052
=============================== ================================

The drop is small because the chip feeds each rail at every TopMetal1 strap
each 100 um along y. Fewer feed points would give a larger figure, and the
integration notes state this pitch.

7. Not checked
==============

The IHP extra rules, metal density and the stricter antenna deck of the kit
notes were not run. The extra hold margin of 0.1 ns on the SRAM inputs is a
setting of the flow and was not measured in these runs; the closure record
gives the SRAM input hold on sign-off's parasitics.
The flow was not tried from a clean clone in these runs; each stage was
rebuilt in place by its content hash.

8. Reproduction from a clean clone
==================================

Commit 60d1e19, and later commit c1a783e, were cloned into an empty folder
beside the project and ``make signoff`` was run there with an empty
``build/``. Each run rebuilt every stage from synthesis to GDS, ran the full
sign-off and then the own checks, in 8 minutes 35 seconds and 7 minutes 54
seconds on four threads. Both gave the final DEF of run 7, and every figure
lay within the recorded ones. The run on c1a783e ended as follows:

::

  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  FIGURE scan_chains_passed 9
  FIGURE xreset_unknown_samples 0
  FIGURE idle_power_ratio_pct 12.1

The idle power ratio is 12.1% here against 12.8% in the record of the own
checks, which was measured on the layout before the seventh run.
