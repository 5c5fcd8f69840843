.. ============================================================================
.. release_1_3.rst : release 1.3 of scd, the metal-only change
.. ============================================================================

======================================================
Run record: release 1.3 of scd, the metal-only change
======================================================

1. Change
=========

Release 1.3 clears the detection flag on the data beat that carries
``vid_out_last`` and leaves that cell out of the detections counter
(*Sea-Clutter Decorrelator: Specification*, section 11). It is made in metal
only on the routed database of release 1.2, as make rebuilds it from the
frozen RTL and scripts. ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/bench.patch`` are applied by make to a copy in ``build/eco/src``, and
``git diff ffdadca`` shows no change under ``rtl/``, ``tb/``, ``flow/`` and
``constraints/``.

The edit stage checked the base before it changed anything::

  eco: build/flow/final.def has the SHA-256 recorded at release 1.2
  eco: build/flow/final.odb writes the release 1.2 DEF again

It found the nets by query and took the gates from the two clusters below.
Each cluster is the complete one whose centre has the smallest sum of
distances to the nets and loads of its gate group. The distance of each pin
is taken before it joins, to the nearest pin of its net.

=================== ==== ========= =========================== =============
Spare               Pin  Joins     Nearest pin of the net      Distance (um)
=================== ==== ========= =========================== =============
spare_c077_inv_2_a  A    last      hold15769/X                 12.6
spare_c077_o21ai_1  A1   header    hold16027/X                 19.3
spare_c077_o21ai_1  A2   last_n    spare_c077_inv_2_a/Y        7.7
spare_c077_o21ai_1  B1   flag      hold15976/X                 76.3
spare_c077_inv_2_b  A    flag_n    spare_c077_o21ai_1/Y        7.2
output6654          A    flag      spare_c077_inv_2_b/Y        84.6
spare_c031_mux2_1   S    e16_last  u_integ.e15_payload[7] SCD  468.1
spare_c031_mux2_1   A0   step      u_apb.detect_step D         23.8
u_apb.detect_step   D    step      spare_c031_mux2_1/X         25.6
=================== ==== ========= =========================== =============

Cluster c077 stands about 30 um inside the east edge and 80 um south of the
port buffer of ``vid_out_data[8]``, and c031 32 um from the step register
among the APB registers. The mux's select reaches back 468 um to the
nearest pin of ``e16_last`` near the integrator, which the sum of distances
accepts because the step register's old input, which the mux takes over,
already runs 1,010 um. dont_touch was cleared and
set again on each of the four spares and on the port buffer ``output6654``.
No cell was added, removed, moved, turned or resized (137,834 instances).

The 12 changed nets lost their wires. In a scratch session from the edited
DEF the other 35,430 routed nets were made special with their 571,841 shapes
as special wiring, and 320 nets of one pin were held as they were. Global and
detailed routing then saw only the changed nets and routed them with no
violation. Their wiring was spliced into the edited DEF, which keeps every
other line of the release 1.2 DEF. The table gives each net's wire.

==================== ============================================ ========= =========
Net                  Pins                                         1.2 (um)  1.3 (um)
==================== ============================================ ========= =========
net15828             flag: hold15976/X to the flag gate's B1      3.6       78.7
net15621             last: hold15769/X to its port buffer and     3.6       18.2
                     the last inverter
net15879             header: hold16027/X to its port buffer and   3.6       23.7
                     the flag gate's A1
eco_last_n           last inverter to the flag gate's A2          n/a       8.1
eco_flag_n           flag gate to the flag inverter               n/a       9.5
eco_flag             flag inverter to the port buffer of          n/a       85.1
                     ``vid_out_data[8]``
net6218              step register's old input to the mux's A0    1,010.3   982.7
u_integ.e16_last     ``e16_last`` to its loads and the mux's S    861.2     1,296.1
eco_detect_step      mux to the step register's D                 n/a       25.5
spare_c031_lo_b      tie low of c031, without the mux's A0 and S  13.7      14.7
spare_c077_lo_a      tie low of c077, without the inverters       29.0      30.7
spare_c077_hi_b      tie high of c077, without the flag gate      2.8       0
Total                                                             1,927.8   2,573.1
==================== ============================================ ========= =========

The changed nets hold 645.3 um more wire than before. By the router's count
their new wiring lies 14 um on Metal2, 41 um on Metal3, 1,357 um on Metal4
and 1,146 um on Metal5, with 129 vias. The router's
check of the spliced layout found no violation and no antenna violation.

2. Runs
=======

Commit abffde6 was cloned into an empty folder beside the project, with an
empty ``build/``, and the commands of the table below ran there on four
threads, the release run beside the antenna deck and the hand-off targets.
``.ci/run`` ran in a second clean clone of the same commit, with an empty
``HOME``, while ``make signoff`` ran.

================================================ ========== ========================
Command                                          Time       Result
================================================ ========== ========================
``make signoff``                                 1,350 s    ``SIGNOFF PASS`` for
                                                            ``scd`` (30 passed) and
                                                            ``scd-eco`` (31 passed);
                                                            own checks pass on both
``signoff run signoff/scd_eco.toml --release``   554 s      ``SIGNOFF PASS``, 31
                                                            passed
``make handoff``                                 31 s       every view, from the
                                                            layout of 1.3
``make handoff-check``                           33 s       5 passed, 0 failed
``make handoff-check-bad``                       55 s       each check fails on its
                                                            broken view
``make handoff-check-netlist`` on the 1.2 RTL    38 s       fails, as it must
``make antenna-strict``, on the GDS of 1.3       535 s      31 rules, 0 markers
``make eco-paths``, ``make doc-picture``         25 s       60 rows for each layout,
                                                            the picture
``make domain-hold`` on the layout of 1.3        6 s        6 rows
``.ci/run`` (``make ci``)                        318 s      7 passed, 0 failed
================================================ ========== ========================

The same commands ran twice before from clean clones, on commit b5d4210
(run C1: ``make signoff`` 1,305 s, ``.ci/run`` 327 s) and on commit f818766
(run C2: 1,304 s and 335 s), with the same verdicts and the same final DEFs.
The commits after each shared code that the change had written twice (the
spare test, the cluster centres, the synthesis recipe, the list reading and
the routing settings), and the release run was repeated on the last.

``make signoff`` rebuilt release 1.2 from synthesis to the filled GDS, whose
final DEF had the recorded SHA-256, then ran the change, its GDS and the
synthesis of the patched RTL, and judged both layouts. The final DEF of the
change has the SHA-256

::

  2dce91d111094888d5aa587753d691f49df91f08bd0923d27bb4350000d81265

the same as that of the working build whose sign-off run (E3) renewed
``runs/signoff.csv`` for ``scd-eco``.

3. Sign-off
===========

The sign-off command ended as follows on the base layout and on the
change:

::

  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       5 of 5 items passed, 146 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS scd-eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check of ``scd-eco`` compared the change's DEF with the release
1.2 DEF and found 0 changes in base layers, ports, pins, outline and clock
tree, with the figures below, which are also its own goals.

================ ===== =====
Figure           Value Goal
================ ===== =====
cells_added      0     0
cells_removed    0     0
cells_resized    0     0
cells_moved      0     0
nets_rerouted    12    12
================ ===== =====

Equivalence with the synthesis of the patched RTL passed. The comparison
with the patched RTL (check ``rtl``) passed, with 366 of 18,634 compare
points resting on random cycles, against 354 on the base layout. The
gate-level bench passed all 12 runs on the changed netlist, the framing run
with the cases of release 1.3 included. ``signoff/pending`` holds no row
under ``scd`` or ``scd-eco``. The own checks on the change read:

::

  SCAN PASS 9 of 9 chains, 1192 edges
  check_xreset: PASS, 1222 samples over 852 clk cycles
  check_idle_power: PASS, idle power is 12.3% of full load

The spare and port checks of the change's final database read::

  spares used spare_c031_mux2_1
  spares used spare_c077_inv_2_a
  spares used spare_c077_inv_2_b
  spares used spare_c077_o21ai_1
  ok   4 spares in use in 2 clusters, as expected
  ok   102 complete clusters of 16 cells, 104 inserted, 2 in use
  note largest distance 206.6 um, from hold16596 to cluster c040, over 34490 logic cells (0 off the rows), to the clusters left complete; not held to 150.0 um after a change
  ok   every port buffer within 25.0 um of its pin (at most 19.8 um)
  ok   every input diode within 25.0 um of its pin (at most 20.4 um)

4. Before and after
===================

The table below compares the change with the base layout of the same run,
each on its own sign-off parasitics. Setup and hold are sign-off's worst
slack of each mode and corner, in ns.

========= ======== ========= ========= ========= =========
Mode      Corner   Setup 1.2 Setup 1.3 Hold 1.2  Hold 1.3
========= ======== ========= ========= ========= =========
func      slow     +0.864    +0.864    +0.270    +0.269
func      typical  +2.342    +2.341    +0.172    +0.172
func      fast     +2.820    +2.817    +0.102    +0.102
shift     slow     +6.109    +6.109    +0.270    +0.269
shift     typical  +7.090    +7.090    +0.172    +0.172
shift     fast     +7.628    +7.628    +0.102    +0.102
capture   slow     +21.993   +21.990   +0.270    +0.269
capture   typical  +25.482   +25.482   +0.172    +0.172
capture   fast     +27.417   +27.416   +0.102    +0.102
========= ======== ========= ========= ========= =========

The worst paths are those of release 1.2 in every row. The hold rows at the
slow corner moved by 1 ps on a path in the combiner that holds no changed
net, and two setup rows by 3 ps. The worst output hold at the fast
corner moved from ``vid_out_data[11]`` (+0.205 ns) to ``hist_out_data[10]``
(+0.209 ns), since the former gained 4 ps. The new wires' coupling to their
neighbours in extraction is the likely cause of these shifts, which were not
traced further.

``make eco-paths`` timed each changed path on both layouts. The table gives
mode func; in shift and capture every one of these paths has more setup
slack and the same or more hold slack. The step register's hold fell by
50 ps at the fast corner, because the select from ``e16_last`` is a shorter
path than the increment.

=================================== ============== ============== ============== ==============
Path, mode func                     Setup slow 1.2 Setup slow 1.3 Hold fast 1.2  Hold fast 1.3
=================================== ============== ============== ============== ==============
flag to ``vid_out_data[8]``         +2.822         +2.386         +0.154         +0.240
to ``vid_out_last``                 +2.779         +2.691         +0.165         +0.188
to ``vid_out_header``               +2.694         +2.621         +0.182         +0.201
into the step register              +1.426         +1.070         +0.610         +0.560
through ``e16_last``                +6.515         +5.788         +0.218         +0.394
=================================== ============== ============== ============== ==============

The remaining figures are given below.

==================================== ============ ============
Figure                               1.2          1.3
==================================== ============ ============
power on the workload (mW)           48.274       48.280
busy / idle power (mW)               33.969 /     33.975 /
                                     4.172        4.176
idle ratio                           12.3%        12.3%
wire length (um)                     2,651,878    2,652,513
cell area (um2)                      637,439      637,439
complete spare clusters              104          102
reach to a complete cluster (um)     142.9        206.6
same-edge hold, fast corner (ns)     +0.128       +0.127
==================================== ============ ============

The same-edge hold of 1.3 comes from ``make domain-hold`` on the layout of
1.3 in the release clone, and that of 1.2 from the release run of 1.2.

5. Checks seen to fail
======================

Each check of the change was seen to fail on a bad input.

* ``make eco-checksum-bad``, part of ``make signoff``, moved the first
  placed cell of the base DEF one site to the right and ran the edit stage on
  it, which stopped before reading the database::

    eco: FAIL build/eco/bad/moved_cell.def has SHA-256 a3adb1713dd0e77005b13a2c126fcdf1a4917313991e907bb421ddef17b57e06, release 1.2 recorded 040ebd23918b61e9c8dc009d53679be708076b2784e3484122acbf27bbbfc2d7

* The netlist read-back of the change's hand-off netlist against the RTL of
  release 1.2 (``make handoff-check-netlist HANDOFF_SYN_DIR=build/syn``)
  failed, and the points it found differing were ``vid_out_data[8]`` and the
  data input of the counter's step register.
* A sign-off run of the change in the working build (E1), made before the
  bench was patched, failed power and ir because the unpatched bench's workload run
  failed on the changed netlist: ``vid_out beat 1025: expected header 0 last
  1 data 01ff, seen header 0 last 1 data 00ff``.
* The patched bench was built in a scratch folder with the RTL of release
  1.2, where its framing run failed at 5,986.5 ns: ``vid_out beat 11, the
  last cell of its sweep, carries the detection flag``. Seven mutants of the
  two changed RTL lines were each killed by the framing run and by the
  focused runs (*Sea-Clutter Decorrelator: Test Plan*, section 10). The
  sign-off command's own mutant check passed on the change.
* The first full sign-off run of the change (E2) listed 15 bench runs, and
  the design check failed it (``bench/runs: 15 runs (at most 12)``). The cases of
  release 1.3 were then moved into the framing run.

6. Not run and open
===================

The following were not run or remain open.

* The full DRC deck with the kit's extra and density rules was not run on
  the GDS of 1.3, nor on that of 1.2. TM2.c stays pending under that
  configuration.
* The drop with the strap-end feed (``signoff/scd_edgefeed.toml``), ``make
  skew`` and ``make worst-paths`` were not run on the layout of 1.3. The
  clock tree and its nets are unchanged, as the frozen check shows.
* After the change the farthest logic cell stands 206.6 um from a complete
  cluster, against 150 um at insertion. The reach is reported and not held
  after a change (*Sea-Clutter Decorrelator: Specification*, section 11.4).
* The select of the step mux runs 468 um from ``e16_last``, which the sum of
  distances chose over a cluster nearer ``e16_last``. Its paths keep 5.8 ns
  of setup slack, and no other cluster was tried.
* The bench of release 1.3 simulates about a quarter slower than that of
  1.2, even in runs that never reach the new cases. The cause was not found;
  the twelve runs take about 26 s together, under the 40 s that section 6 of
  the test plan allows.
