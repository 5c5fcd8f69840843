.. ============================================================================
.. release_1_2.rst : release 1.2 of scd, runs from a clean clone
.. ============================================================================

==============================
Run record: release 1.2 of scd
==============================

1. Runs
=======

Commit ffdadca was cloned into an empty folder beside the project, with an
empty ``build/``, and the commands of the table below ran there on four
threads, the release run beside the hand-off, report and antenna targets.
``.ci/run`` ran in a second clean clone of the same commit, with an empty
``HOME``, while ``make signoff`` ran.

================================================ ========== ======================
Command                                          Time       Result
================================================ ========== ======================
``make signoff``                                 877 s      ``SIGNOFF PASS``, 30
                                                            passed; own checks
                                                            pass
``signoff run signoff/scd.toml --release``       647 s      ``SIGNOFF PASS``, 30
                                                            passed
drop with the strap-end feed, power and ir of    255 s      power and ir passed
``signoff/scd_edgefeed.toml``
``make handoff``                                 48 s       every view
``make handoff-check``                           45 s       5 passed, 0 failed
``make handoff-check-bad``                       68 s       each check fails on
                                                            its broken view
``make antenna-strict``                          691 s      31 rules, 0 markers
``make skew``, ``make domain-hold``              25 s       18 rows, 6 rows
``.ci/run`` (``make ci``)                        221 s      6 passed, 0 failed
================================================ ========== ======================

``make signoff`` rebuilt every stage from synthesis to the filled GDS and
then ran the sign-off command and the own checks. Its final DEF has the
SHA-256

::

  040ebd23918b61e9c8dc009d53679be708076b2784e3484122acbf27bbbfc2d7

the same as that of the scratch build whose sign-off run renewed
``runs/signoff.csv`` for this layout (run T3 of *Run record: test capture on
one test clock of scd*). The metal-only change of release 1.3 starts from
this DEF.

2. Sign-off
===========

The sign-off command ended as follows:

::

  PASS  slack        54 of 54 items passed, 115 s
  PASS  clocks       21 of 21 items passed, 212 s
  PASS  sdc          33 of 33 items passed, 214 s
  PASS  ir           2 of 2 items passed, 490 s
  PASS  rtl          7 of 7 items passed, 516 s
          note: not a full proof: 354 of 18634 compare points rest on 20000 random cycles
  PASS  lvs          10 of 10 items passed, 562 s
  PASS  drc          3 of 3 items passed, 622 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` holds no row under ``scd`` and one under
``scd-fulldeck`` (TM2.c), which this configuration does not run. The own
checks passed:

::

  SCAN PASS 9 of 9 chains, 1192 edges
  check_xreset: PASS, 1222 samples over 852 clk cycles
  check_idle_power: PASS, idle power is 12.3% of full load

The spare and port checks of the final database read::

  ok   104 complete clusters of 16 cells, 104 inserted
  ok   largest distance 142.9 um, from input6461 to cluster c076, over 34490 logic cells (0 off the rows)
  ok   every port buffer within 25.0 um of its pin (at most 19.8 um)
  ok   every input diode within 25.0 um of its pin (at most 20.4 um)

3. Hand-off views
=================

``make handoff`` wrote the views of the three modes from the layout and the
sign-off command's parasitics of that clone. ``make handoff-check`` read each
back, the chip's grid trial included:

::

  readback_lef: PASS, 0 faults (0 s)
  readback_grid: PASS, 0 faults (0 s)
  readback_liberty slow func: PASS, 0 faults, largest difference 6.8 ps at apb_paddr[7], tolerance 20 ps (2 s)
  readback_liberty slow shift: PASS, 0 faults, largest difference 6.8 ps at apb_paddr[7], tolerance 20 ps (1 s)
  readback_liberty slow capture: PASS, 0 faults, largest difference 6.8 ps at apb_paddr[7], tolerance 20 ps (1 s)
  readback_liberty fast func: PASS, 0 faults, largest difference 3.2 ps at apb_paddr[7], tolerance 20 ps (1 s)
  readback_liberty fast shift: PASS, 0 faults, largest difference 3.2 ps at apb_paddr[7], tolerance 20 ps (2 s)
  readback_liberty fast capture: PASS, 0 faults, largest difference 3.2 ps at apb_paddr[7], tolerance 20 ps (2 s)
  readback_sdc func: PASS, 0 faults (1 s)
  readback_sdc shift: PASS, 0 faults (1 s)
  readback_sdc capture: PASS, 0 faults (1 s)
  readback_netlist: PASS, the netlist equals the RTL with scan held off (24 s)
  5 passed, 0 failed

``make antenna-strict`` read the filled GDS of this ``make signoff`` run and
found no marker in any of its 31 rules. The full DRC deck of
``signoff/scd_fulldeck.toml`` was not run on this GDS.

4. Against release 1.1
======================

The table below compares the release with 1.1. The 1.1 figures are those of
its release run, where capture was timed on two clocks, and for capture hold
on one clock those of run T1 on the 1.1 layout (*Run record: test capture on
one test clock of scd*). Setup is signed off at the slow corner and hold at
the slow and fast corners; the other corners are given as well. Each
domain's mean arrival is sign-off's mean at its port registers in func.

=========================================== ============= =============
Figure                                      1.1           1.2
=========================================== ============= =============
Setup WNS, func, slow / typical / fast (ns) +0.861 /      +0.864 /
                                            +2.237 /      +2.317 /
                                            +2.765        +2.820
Setup and recovery WNS, shift, slow /       +5.929 /      +6.083 /
typical / fast (ns)                         +6.960 /      +7.062 /
                                            +7.514        +7.591
Setup WNS, capture, slow / typical / fast   +7.162 /      +21.993 /
(ns)                                        +7.803 /      +24.063 /
                                            +8.153        +24.503
Hold WNS, func, slow / typical / fast (ns)  +0.208 /      +0.270 /
                                            +0.139 /      +0.172 /
                                            +0.052        +0.102
Hold WNS, shift, slow / typical / fast (ns) +0.237 /      +0.270 /
                                            +0.139 /      +0.172 /
                                            +0.052        +0.102
Hold WNS, capture on two clocks (1.1) and   +0.208 /      +0.270 /
on one (1.2), slow / typical / fast (ns)    +0.139 /      +0.172 /
                                            +0.052        +0.102
Hold WNS, capture on one clock, slow /      -0.384 /      +0.270 /
typical / fast (ns)                         -0.269 /      +0.172 /
                                            -0.199        +0.102
Same-edge hold between the domains in       -0.199        +0.128
capture, fast (ns)
Mean arrival, clk, slow / typical / fast    1.992 /       1.977 /
(ns)                                        1.271 /       1.259 /
                                            0.859         0.849
Mean arrival, pclk, slow / typical / fast   1.347 /       1.970 /
(ns)                                        0.844 /       1.232 /
                                            0.560         0.822
Tightest global-route area                  89%           86%
Cell area (um2)                             612,052       637,439
Hold buffers (count, um2)                   1,347,        2,892,
                                            11,587        26,171
Power on the workload, typical (mW)         48.00         48.27
Idle power / full load                      11.5%         12.3%
Static drop VDD / VSS                       0.061% /      0.075% /
                                            0.058%        0.065%
Spare reach, worst                          140.9 um      142.9 um
Port buffer farthest from its pin           210.6 um      19.8 um
=========================================== ============= =============

No figure at a signed-off corner lost anything against 1.1, and the
tightest global-route area fell from 89% to 86%. The capture setup of 1.1
was limited by the 40 ns bound on ``scan_en``, which the one-clock model no
longer has; its worst path now runs from ``apb_paddr[6]`` into the APB read
data. The worst hold of every mode is +0.102 ns at the fast corner, on a
scan path inside clk (``u_map.e2_cell[1]`` into ``u_map.e5_cell[5]``).

The cell area grew 4.1%. The hold repairs under capture's constraints
inserted 1,090 hold buffers, and the routed repair of the ECO stage 357
under the flow's, so the hold buffers' area grew by 14,584 um2. The rest of
the growth is in setup repair on the new placement. Power rose by 0.27 mW,
and the idle ratio from 11.5% to 12.3%, mainly in the clock tree, which the
tree builder made of larger buffers on the new placement (412 sg13g2_buf_8
and 135 sg13g2_buf_2 cells against 336 and 379). The drop rose with the
power and the new placement and stays under 0.1% with the trial grid's
feed.

The tree builder also placed clk's register tree root 495 um from the clk
pin, where the root of 1.1 stood 95 um from it, so the clk pin capacitance
rose from 44.6 to 87.1 fF at the slow corner. The pclk pin fell from 70.3 to
8.8 fF, since its first cell is now a delay buffer 39 um from the pin. Both
are given to the chip in *Sea-Clutter Decorrelator: Integration Notes*,
section 4.1.

5. Not run
==========

The full DRC deck, the chip's own grid and clock trees, and any clock-pin
skew between clk and pclk in capture were not run on this release.
