.. ============================================================================
.. release_2_2.rst : release 2.2, the derivative scd-w16
.. ============================================================================

==================================================
Run record: release 2.2, the derivative scd-w16
==================================================

1. Release
==========

Release 2.2 adds a derivative of the block, level scd-w16 (top module
``scd_w16_top``), on ten RM_IHPSG13_2P_1024x16_c2_bm_bist two-port SRAMs,
signed off at 115 MHz beside scd and scd-130. Its ports, function,
latency, budgets, clocks and modes are scd's, and every output is
cycle-identical to scd's (*Sea-Clutter Decorrelator: Specification*,
section 12). scd keeps the layout of release 2.0: its final DEF is rebuilt
with the SHA-256 c2171d33845f2394ada9bfe2efd15c8416d5410815ae4d39e53548f99f7a5a0b.

The derivative adds three RTL files and reuses every unit of scd
unchanged: ``scd_sram_2p1024x16`` (the macro wrapper), ``scd_w16_pair_bridge``
(one bank-pair port of ``scd_map_bank`` onto two full-depth macros, with no
register) and ``scd_w16_top``. No file of scd's RTL changed, so scd's
netlist is the same. The make flow takes a level (``make LEVEL=scd-w16``
or ``make w16-TARGET``), which reads its own design description, layout
settings over scd's and macro plan, and builds in ``build/w16``.

2. Trial
========

2.1 Synthesis and outline
-------------------------

The first synthesis of the derivative (``make LEVEL=scd-w16 synth``, commit
5c1263c, ``STAT_COUNT`` 17) is compared with scd's in the table below.

=========================== ============== ==============
Figure                      scd            scd-w16
=========================== ============== ==============
Cells                       23,288         22,712
Logic cells                 22,062         21,370
Buffers                     1,205          1,321
Ties                        11             11
Cell area at the floorplan  431,201 um2    427,485 um2
Macro area                  1,506,501 um2  1,551,538 um2
=========================== ============== ==============

The derivative has 692 fewer logic cells. The bank multiplexers in front of
the read registers are gone, since the bridge gives both inputs one word,
and the bridges and the gating of port A's data add fewer cells than that.
Section 7.1's rule gives a core of 2,366.88 by 1,576.26 um at 53.05% and a
die of 2,398.56 by 1,598.94 um, 3,835,174 um2 against the limit of
3,870,000 um2.

2.2 First arrangement
---------------------

The first macro plan (``flow/floorplan_rows.tcl``, commit e2bedc1) put the
five columns 30 um from the core's edges with gaps of 73.46 um, the channel
180 um tall, and a band of eight rows under the south row for the south
ports' cells, open to the placer. Each gap carried a density limit of 30%.
Placement reached +0.43 ns of setup slack on the flow's constraints (ideal
clocks, estimated wires). The arrangement failed twice before the tree and
was mended each time as below.

* The tree stage stopped with ``no free site within 25.0 um of pin pclk
  for its entry buffer``. The placer had filled the band round the south
  pins with logic, so the clock entry buffers that the tree stage adds
  found no room. A density limit of 40% on the band was tried next.
* The legal placement check then failed (DPL-0033): 147 fixed cells, the
  port buffers and diodes, lay under a blockage that was not soft. The band
  became a soft blockage, which keeps the placer's logic out while the
  fixed port cells and the entry buffers stand in it.

With the soft band the layout reached global route with no overflow and
+0.664 ns of setup slack, and reached GDS (run P1, below). The placement of
the final arrangement is drawn in ``runs/w16_placement.png`` (``make
LEVEL=scd-w16 build/w16/flow/4_place.png`` of commit a1dc9a9).

.. image:: w16_placement.png
   :width: 480
   :alt: placement of scd-w16, drawn from 4_place.def of commit a1dc9a9

3. First pass
=============

Run P1 was the full sign-off of scd-w16 (``signoff run
signoff/scd_w16.toml``) on the first layout that reached GDS. It ended
``SIGNOFF FAIL`` with 21 checks passed. Slack passed 54 of 54 items
(setup +0.691 ns, hold +0.051 ns), and DRC, LVS, antennas, electrical,
equivalence, crossings and the rtl proof passed. The failures were the
bench's:

* The bench wrapper was not yet in the checkout when the run started, so
  the design, bench, coverage, mutant, power and drop checks could not run.
* With the wrapper, the bench check failed ``dut: scd_w16_top must stand
  once, as dut; found: scd_tb.dut.u_w16``, the design check found a
  parameter override in the wrapper, and the mutant builds stopped on it
  (``Parameter not found: 'STAT_COUNT'``). The wrapper now names the
  derivative's instance ``dut`` and passes no parameter (commit 2320148).

Run P2, on the same layout with the wrapper mended, passed the power check
at 51.77 mW and stopped in the drop check: ``power.sources: ['TopMetal1',
1438.04, 20.0] lies on no wire of VDD``. The hand-off's grid trial failed on
the same layout (*Run record: hand-off views of scd-w16*, section 3).

The cause lay in the floorplan. A gap's rows take their supply from the
TopMetal1 straps that cross them, at 37.8 um between VDD and VSS. The rows
of a gap 73.46 um wide, less two halos of 10 um, are 53.46 um wide and can
miss one of the nets, and the end gaps had rows 20 um wide. The grid
generator then reported ``Building again: parts of the grid are cut off``,
added short TopMetal1 pieces in five gaps, and removed 1,038 row slivers
that no strap reached. The feed points, drawn as if every strap ran the
full height, stood partly on no wire.

The fix went into the floorplan (commit b67c888). The end gaps are now as
wide as the halo, so no row stands beside the outer macros, which widens
the inner gaps to 83.46 um, and the macro plan stops unless the rows of
every gap hold a strap of both nets. Run once on the synthesized netlist
with a settings file that sources ``flow/scd_w16_config.tcl`` and sets
``end_gap`` back to 30 (``FLOW_CONFIG=FILE`` on the floorplan stage), it
stops with ``floorplan: the rows of the gap west of column c1, 459.55 to
510.81 um, hold no VSS strap``, as it must. Every TopMetal1 strap now runs the full
height and no row is removed. For a while the feed point script placed a
point only on a piece of strap, which would let a grid with cut straps pass
the drop check; it was put back as it was, so that a cut strap fails that check
again, and it draws the same points from the mended grid.

Run P3 on the mended floorplan passed 28 checks and failed one: ``net3073
on Metal4 at u_map_c1_dev.u_macro/A_ADDR[2] (ratio 201.21, at most
200.00)``. The router's own check read 197.04 on that net, because it
counts the wires alone while the sign-off check adds the macro input's own
metal from its LEF (a partial area of 13.08 um2 on Metal2). The derivative's
address nets run up to 2 mm into the macros, so its routing stage now runs
one repair round with the 30% margin whatever the router's check finds
(``antenna_rounds_min``, commit a1dc9a9). scd keeps no forced round, and its
final DEF is unchanged.

4. Closure
==========

Run P4, the full sign-off of scd-w16 on the layout of commit a1dc9a9 with
``--record``, ended ``SIGNOFF PASS scd-w16: 29 passed``. Its figures are
recorded in ``runs/signoff.csv``. The excerpt below is from its log.

::

  PASS  slack        54 of 54 items passed
  PASS  antenna      1 of 1 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  figures: ... cell_area_um2=5.8365e+05 wire_length_um=2.3553e+06
           power_mw=51.694 period_ns=8.695 setup_slack_ns=0.85088
           hold_slack_ns=0.049497
  SIGNOFF PASS scd-w16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks ran on the same layout. Their results are listed
below.

============================================== ===============================================
Check                                          Result
============================================== ===============================================
Scan shift, ``make w16-check-scan``            9 of 9 chains, 5,107 flops
Four-state reset, ``make w16-check-xreset``    0 unknown in 1,222 samples, ready after 529
                                               cycles
Idle ratio at 115 MHz,                         11.5% (idle 3.692 mW, busy 32.087 mW)
``make w16-check-idle-power``
Run list on the final netlist,                 12 of 12 at 8.695 ns
``make w16-check-bench-netlist``
Each check's bad input,                        every one fails for its own reason
``make w16-own-checks-bad``
Clock pin load, ``make w16-pin-cap``           clk 12.38 fF and pclk 12.42 fF at slow,
                                               13.21 and 13.24 fF at fast (at most 20 fF)
Same-edge hold in capture,                     0.179 ns at fast, pclk to clk (at least
``make w16-domain-hold``                       0.128 ns)
Drop over the initialization,                  0.033% VDD, 0.037% VSS at 81.7 mW, of which
``signoff/scd_w16_init.toml``                  76.7 mW in the macros
Hand-off read-back, ``make w16-handoff-check`` 5 of 5, grid trial included
Stricter antenna deck,                         31 rules, 0 markers (785 s)
``make w16-antenna-strict``
Metal-only base,                               the DEF has the recorded SHA-256, and a DEF
``make w16-eco-base BASE=2.2-w16``             with one cell moved stops the check
Side-by-side run against scd,                  4 seeds, about 285,000 to 295,000 cycles each,
``make side-by-side``                          every output equal; the bad run fails
============================================== ===============================================

The full DRC deck with the extra and density rules is in section 6.

The read cycle stands against its budget as below, at the slow corner on
sign-off's parasitics (``make w16-endpoint-classes`` and ``make
w16-worst-paths``). Each macro's clock leads its read registers by 0.785 to
0.923 ns late against late, and 0.561 to 0.677 ns as the setup check takes
the arrivals. The worst slew at the twenty SRAM clock pins is 0.079 ns, so
clock to DOUT is taken at a small slew, and the read path is the macro
and the register, with no cell between.

=============================== ======================= ===================
Item                            Budget (specification   Final layout
                                12.3)
=============================== ======================= ===================
Margin of the worst read        about +0.68 ns          +1.051 ns
                                                        (u_map_c0_mean)
Smallest lead, setup arrivals   about 0.55 ns           0.561 ns
Slew at the SRAM clock pins     about 0.2 ns            0.079 ns
=============================== ======================= ===================

No endpoint of clk lies within 0.3 ns of zero. The worst is the map
engine's deviation product, E5 to E6, at +0.851 ns, 32 cells deep. advance's
worst path, from the history input buffer's head register to the read gate
of carrier 3's channel, keeps +1.512 ns. Global route had no overflow, and
its busiest 50 um tile is 73% used. The traffic of each gap of the north
row is given in the specification, section 12.5.

5. Analyses
===========

5.1 The derivative at 130 MHz
-----------------------------

The routed derivative was timed once under the 130 MHz grade's
constraints (``make w16-worst-paths GRADE=130
WORST_DIR=build/w16/flow/reports130``, on sign-off's parasitics of P4).
This is not a target. The worst slack is -0.152 ns, on the same E5 to E6
product path (``u_map.e5_reciprocal[1]`` to ``u_map.e6_product[25]``, 32
cells, 7.047 ns of cells and 0.021 ns of wire), and the worst read keeps
+0.048 ns. The flow repaired to the 115 MHz grade, so the logic paths were
never pushed below 0.85 ns of slack there.

5.2 scd against scd-w16
-----------------------

The two levels are compared below at 115 MHz, from the release run R1
(section 6), whose figures equal those of release 2.1 for scd and of P4 for
scd-w16. scd's layout is 2.0's, built for 130 MHz and timed at 115 MHz
here. The reads and worst paths come from ``make endpoint-classes`` with
``GRADE=115`` on each layout (*Run record: worst paths and clock slew of
scd* for scd), and the global-route figures from each flow's stage 9.

========================================= ====================== ======================
Figure                                    scd                    scd-w16
========================================= ====================== ======================
Die                                       2,376.00 x 1,583.82 um 2,398.56 x 1,598.94 um
                                          (3,763,156 um2)        (3,835,154 um2)
Macro area                                1,506,501 um2          1,551,538 um2
Cell area                                 602,305 um2            583,647 um2
Workload power, typical corner            47.21 mW               51.69 mW
Of which macros                           16.46 mW               21.36 mW
Of which clock, sequential, combinational 7.55, 19.02, 4.19 mW   7.50, 18.95, 3.88 mW
Idle ratio                                11.8%                  11.5%
Worst read, slow corner                   +1.515 ns              +1.051 ns
Worst path, slow corner                   the reads, +1.515 ns   E5 to E6, +0.851 ns
Setup and hold WNS, func                  +1.515 / +0.053 ns     +0.851 / +0.049 ns
Global-route overflow, busiest tile       0, 77%                 0, 73%
Wire length                               2,576,978 um           2,355,290 um
Static drop, workload                     0.084% VDD, 0.066% VSS 0.067% VDD, 0.060% VSS
Spare clusters                            104                    117
========================================= ====================== ======================

The macros draw 4.90 mW more in the derivative, against the 5.5 mW that the
plan derived from the typical corner's access energies, so the derivative
stays within its goal of 53.50 mW. Its read is 0.46 ns tighter, from the
0.65 ns longer clock to DOUT less the bank multiplexer. scd was built and
repaired for 130 MHz and the derivative for 115 MHz, which is why scd's
logic paths keep more slack at 115 MHz and the derivative has 3% less cell
area.

6. Release runs
===============

Release 2.2 is commit 7a63f84. The runs below were made from a clean clone
of it, with the build folder under ``/var/cache`` and the lock beside the
clone, while other runs used the machine. The full DRC deck of the
derivative (R8) and the drop over the initialization (R9) ran on the
layout of commit a1dc9a9 in the working tree, whose final DEF has the same
SHA-256 as the release's.

=== =================================================== ==================================
Run Command                                             Result
=== =================================================== ==================================
R1  ``make signoff``                                    ``SIGNOFF PASS`` for scd, scd-130
                                                        and scd-w16, 30 passed each; every
                                                        own check passed; 3,251 s
R2  ``signoff run signoff/scd.toml --release``,         ``SIGNOFF PASS`` at each, 30
                                                        passed; 920, 895 and 806 s
    the same with ``signoff/scd_130.toml`` and with
    ``signoff/scd_w16.toml``
R3  ``make handoff``, ``handoff-check`` and             17 views, read back 5 of 5;
    ``handoff-check-bad``                               every broken view fails; 138 s
R4  the same with ``LEVEL=scd-w16``                     14 views, read back 5 of 5 with
                                                        the grid trial; every broken view
                                                        fails; 136 s
R5  ``make antenna-strict``                             31 rules, 0 markers, 1,031 s
R6  ``make w16-antenna-strict``                         31 rules, 0 markers, 939 s
R7  ``.ci/run`` from a clean clone, empty HOME          15 passed, 0 failed, 629 s
R8  ``signoff run signoff/scd_w16_fulldeck.toml         ``SIGNOFF OPEN``, drc open on
    --record``                                          TM2.c alone, 2,829 s for the deck
R9  ``signoff run signoff/scd_w16_init.toml --only      power and ir passed, 0.033% VDD,
    power,ir``                                          0.037% VSS
=== =================================================== ==================================

The closing lines of R1's three sign-off runs and of the checks that follow
them are given below.

::

  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-w16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check_idle_power: PASS, idle power is 11.8% of full load
  check_idle_power: PASS, idle power is 11.7% of full load
  check_bench_netlist: PASS, 12 of 12 runs at clk 7.692 ns
  eco: build/flow/final.def has the SHA-256 recorded at release 2.0
  eco: build/base_1_4/build/flow/final.def has the SHA-256 recorded at release 1.4
  check_idle_power: PASS, idle power is 11.5% of full load
  check_bench_netlist: PASS, 12 of 12 runs at clk 8.695 ns
  pass  seed-4  922 ms  SIDE-BY-SIDE PASS 294621 cycles compared (205347 clk, 89274 pclk), seed 4
  side-by-side-bad: the run with a flipped input bit fails, as it must
  eco: build/w16/flow/final.def has the SHA-256 recorded at release 2.2-w16
  make signoff exit 0 after 3251 s

Every figure of R1 equals the run that it repeats: scd's and scd-130's
those of release 2.1 (power 47.21 and 53.17 mW, setup +1.515 and +0.512 ns,
hold +0.053 ns), scd-w16's those of P4 (power 51.69 mW, setup +0.851 ns,
hold +0.049 ns). The final DEFs have the SHA-256 c2171d33... (scd) and
f6d952f7... (scd-w16). The record check compared each with
``runs/signoff.csv`` and passed at each level.

The commits after 7a63f84 change documents and records, put the feed
point script back as it was, and fold repeated code in the read-back
scripts, the netlist checks and the makefile. None is an input of the
flow. In run R10, on the release clone at commit 6fb3fba, ``make handoff-check`` and
``make w16-handoff-check`` passed 5 of 5 each, ``make
w16-handoff-check-bad`` failed each broken view as it must, ``make
w16-check-idle-power`` gave 11.5%, ``make w16-check-scan`` 9 of 9 chains
and ``make check-xreset`` 0 unknown, the same as R1.

7. Not run or open
==================

* The derivative's mutant sample did not draw scd's surviving mutant; the
  argument of the test plan, section 8, holds for it.
* The derivative has the base check of its release but no sign-off
  configuration for a metal-only change of its own.
* ``make w16-domain-hold`` reports the same-edge hold and does not judge
  the 0.128 ns bound, as for scd; the figure was compared by hand.
* The 130 MHz timing of the derivative is an analysis, not a target.
* The drop fed at the strap ends alone and the endpoint classes at
  130 MHz were not run on the derivative. Its clock spread is given by
  ``make w16-skew``: clk's 4,696 register sinks within 0.310 ns at the slow
  corner, and the SRAM clock pins at a mean of 1.189 ns against the
  registers' 2.047 ns.
