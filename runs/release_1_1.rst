.. ============================================================================
.. release_1_1.rst : release 1.1 of scd, runs from a clean clone
.. ============================================================================

=====================================================
Run record: release 1.1 of scd
=====================================================

1. Runs
=======

Commit 644104a was cloned into an empty folder beside the project, with an
empty ``build/``, and the commands of the table below ran there on four
threads, the release run beside the hand-off targets. ``.ci/run`` ran in a
second clean clone of the same commit, with an empty ``HOME``, while
``make signoff`` ran.

================================================ ========== ======================
Command                                          Time       Result
================================================ ========== ======================
``make signoff``                                 890 s      ``SIGNOFF OPEN``, 29
                                                            passed, sdc open; own
                                                            checks pass
``signoff run signoff/scd.toml --release``       716 s      ``SIGNOFF FAIL``, 29
                                                            passed, sdc failed
``make handoff``                                 45 s       every view
``make handoff-check``                           37 s       5 passed, 0 failed
``make handoff-check-bad``                       77 s       each check fails on
                                                            its broken view
``make antenna-strict``                          671 s      31 rules, 0 markers
``make antenna-strict-bad``                      9 s        the unprotected gate
                                                            fails the deck
``make scan-enable-hold-bad``                    8 s        hold fails with
                                                            ``scan_en`` 2 ns early
``.ci/run`` (``make ci``)                        241 s      6 passed, 0 failed
================================================ ========== ======================

``make signoff`` rebuilt every stage from synthesis to the filled GDS, with
the spare clusters counted at every stage from placement on, and then ran
the sign-off command and the own checks. Its final DEF has the SHA-256
beginning 3ff96e67161d83a8, the same as that of the build whose sign-off
run renewed ``runs/signoff.csv`` for this layout.

2. Sign-off
===========

The sign-off command ended as follows:

::

  PASS  slack        54 of 54 items passed, 108 s
  OPEN  sdc          32 of 33 items passed, 340 s
          fail limits/capture: set_max_delay: 40 (at most 8.695) [open: tool: ...]
  PASS  ir           2 of 2 items passed, 506 s
  PASS  rtl          7 of 7 items passed, 505 s
  PASS  lvs          10 of 10 items passed, 576 s
  PASS  drc          3 of 3 items passed, 646 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN scd (not signed off): 29 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults

The open item is the capture mode's pairing of ``scan_en`` with the other
clock's loads, bounded at one test period against the specification's
crossing bound (*Run record: test capture mode of scd*). It stands in
``signoff/pending`` with a reason starting ``tool:``. The release run
ended ``SIGNOFF FAIL`` on that item alone, with the other 29 checks passed.

The own checks passed:

::

  SCAN PASS 9 of 9 chains, 1192 edges
  XRESET PASS
  check_idle_power: PASS, idle power is 11.5% of full load
  ok   fast   hold  flop        5108 loads     0 untimed, worst    0.261 ns

The spare check of the final database read::

  ok   104 complete clusters of 16 cells, 104 inserted
  ok   largest distance 140.9 um, from u_map_c1_b1.u_macro_6973 to cluster c049, over 32602 logic cells (0 off the rows)

3. Hand-off views
=================

``make handoff`` wrote the views of the three modes from the layout and the
sign-off command's parasitics of that clone. ``make handoff-check`` read each
back, the chip's grid trial included:

::

  readback_lef: PASS, 0 faults (0 s)
  readback_grid: PASS, 0 faults (0 s)
  readback_liberty slow func: PASS, 0 faults, largest difference 7.1 ps at vid_in_ready, tolerance 20 ps (1 s)
  readback_liberty slow shift: PASS, 0 faults, largest difference 7.1 ps at vid_in_ready, tolerance 20 ps (2 s)
  readback_liberty slow capture: PASS, 0 faults, largest difference 7.1 ps at vid_in_ready, tolerance 20 ps (1 s)
  readback_liberty fast func: PASS, 0 faults, largest difference 2.8 ps at apb_paddr[7], tolerance 20 ps (2 s)
  readback_liberty fast shift: PASS, 0 faults, largest difference 2.8 ps at apb_paddr[10], tolerance 20 ps (1 s)
  readback_liberty fast capture: PASS, 0 faults, largest difference 2.8 ps at apb_paddr[10], tolerance 20 ps (1 s)
  readback_sdc func: PASS, 0 faults (1 s)
  readback_sdc shift: PASS, 0 faults (2 s)
  readback_sdc capture: PASS, 0 faults (0 s)
  readback_netlist: PASS, the netlist equals the RTL with scan held off (17 s)
  5 passed, 0 failed

4. Stricter antenna deck
========================

``make antenna-strict`` read the filled GDS of this ``make signoff`` run.
The deck ran on one core beside the release run and found no marker in any
of its 31 rules (``antenna_strict: 31 rules, 0 markers``), so no input or
internal net of the block relies on a diode that only a higher metal joins
(*Run record: stricter antenna deck on scd*).

5. Against release 1.0
======================

The table below compares the release with 1.0. The 1.0 figures of func and
shift are those of its release run, and its capture figures come from mode
capture timed on the 1.0 layout (*Run record: test capture mode of scd*, run
cap3). Setup is signed off at the slow corner and hold at the slow and fast
corners; the fast-corner setup is given as well.

=========================================== ============= =============
Figure                                      1.0           1.1
=========================================== ============= =============
Setup WNS, func, slow / fast (ns)           +0.892 /      +0.861 /
                                            +2.857        +2.765
Setup and recovery WNS, shift, slow / fast  +5.978 /      +5.929 /
(ns)                                        +7.540        +7.514
Setup WNS, capture, slow / fast (ns)        +7.074 /      +7.162 /
                                            +8.134        +8.153
Hold WNS, func, slow / fast (ns)            +0.292 /      +0.208 /
                                            +0.073        +0.052
Hold WNS, shift, slow / fast (ns)           +0.304 /      +0.237 /
                                            +0.073        +0.052
Hold WNS, capture, slow / fast (ns)         +0.292 /      +0.208 /
                                            +0.073        +0.052
Tightest global-route area                  86%           89%
Cell area (um2)                             592,728       612,052
Of which spare cells (um2)                  none          21,512
Power on the workload, typical (mW)         47.69         48.00
Idle power / full load                      11.5%         11.5%
Static drop VDD / VSS                       0.068% /      0.061% /
                                            0.063%        0.058%
=========================================== ============= =============

The largest loss at a signed-off corner is 0.092 ns of func setup at the
fast corner, and the largest at the slow corner 0.085 ns of hold in func and
capture; no loss passes 0.1 ns, and no global-route area passes 90%. The
drop figures differ in their feed as well as in their layout: 1.0 was fed at
the same heights for both nets, 1.1 where the trial grid's vias land. The
worst fast-corner hold path of 1.1 runs from ``scan_in[2]`` to its first
flop, a scan port that the interface budgets of func also time.

6. Typical corner
=================

At the typical corner, which is no target for setup, func setup fell from
+2.380 ns to +2.237 ns, on the same path in both layouts,
``hist_out_ready`` into the clock gates of the history output buffer. The
two layouts were timed on that path with sign-off's parasitics:

=========================================== ============= =============
Path, hist_out_ready to the gate of         1.0           1.1
=========================================== ============= =============
the spare entry, typical (ns)               +2.402        +2.241
the head entry, typical (ns)                +2.397        +2.271
the spare entry, slow (ns)                  +1.538        +1.294
the head entry, slow (ns)                   +1.579        +1.402
=========================================== ============= =============

At the slow corner the head-entry path lost 0.177 ns. The clk register tree
of 1.1 reaches the port registers later (sign-off's mean arrival 1.992
against 1.756 ns), so the input delay, counted from that mean, starts about
0.25 ns later, while the clock gate, which sits higher in the tree, gained
only 0.11 ns.
Hold repair also put a 0.24 ns delay cell on ``hist_out_ready``, which the
rest of the path's logic partly made up. The path keeps 1.40 ns at the slow
corner and is not the worst of the mode, so it was left as it is.
