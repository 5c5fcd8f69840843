.. ============================================================================
.. release_2_1.rst : release 2.1, the bench at both grades
.. ============================================================================

========================================================
Run record: release 2.1 of scd, the bench at both grades
========================================================

1. Release
==========

Release 2.1 is a verification release of the block. The RTL, the constraints,
the flow and the layout are those of release 2.0, whose final DEF (SHA-256
c2171d33845f2394ada9bfe2efd15c8416d5410815ae4d39e53548f99f7a5a0b) is
rebuilt unchanged. The testbench passes its twelve runs with clk at both
grades, 8.695 ns and 7.692 ns, and each expectation that meets a crossing
between clk and pclk follows from the documents at any ratio of the two
clocks. make signoff runs the list at 7.692 ns on the RTL and on the final
netlist, and CI runs it at 7.692 ns on the RTL beside the sign-off
command's run at 8.695 ns.

2. Cause of the 130 MHz miss
============================

At release 2.0 the commits run failed at 7.692 ns on 8 COMMIT answers. The
run was traced with ``make commit-trace``, which runs it at both periods in
the simulator under a top that writes a waveform of the APB ports, the copy
handshake's clk side and the intake's stage flags, and tables every COMMIT
from the trace. The deciding edge is the clk edge at which the command is
checked against the pending state, the third clk edge after the pclk edge
that ends the setup phase. The release edge is the one at which
``cfg_release`` clears the pending set, and the script fails if such an edge
does not also load the flagged header from E15 into E16 under ``advance``.
Offsets are counted from the release of the set that was pending when the
COMMIT was decided, or else from the last release before it.

The second COMMIT of every third sweep, which the bench expected to be
rejected, is listed below at both grades (bench of commit 487e905, seed 1).
Edges are counted from the start of the run.

======= ======= ================ ============== ========= ==========
Grade   COMMIT  Deciding edge    Release edge   Offset    Answer
======= ======= ================ ============== ========= ==========
115 MHz 3       1,079            1,095          -16       reject
115 MHz 7       1,562            1,578          -16       reject
115 MHz 11      2,045            2,061          -16       reject
115 MHz 15      2,523            2,544          -21       reject
115 MHz 19      3,006            3,027          -21       reject
115 MHz 23      3,489            3,510          -21       reject
115 MHz 27      3,975            3,993          -18       reject
115 MHz 31      4,458            4,476          -18       reject
130 MHz 3       1,123            1,124          -1        reject
130 MHz 7       1,643            1,607          +36       accept
130 MHz 11      2,160            2,090          +70       accept
130 MHz 15      2,675            2,573          +102      accept
======= ======= ================ ============== ========= ==========

At 115 MHz all eight second COMMITs were decided 16 to 21 clk edges before
their release. At 130 MHz the first was decided one edge before it, and the
second 36 edges after it: the flagged header of the next 160-cell sweep had
already been loaded into E16, so no set was pending and the COMMIT was
accepted. Its set then rejected the next sweep's first COMMIT (number 8),
which the bench expected to be accepted, and the answers stayed one off to
the end of the run. The stimulus sends the second COMMIT after a fixed
sequence of APB transfers (a STATUS read and a write of every configuration
register), 1.14 us after the first, which it sends 24 clk cycles after the
sweep's header. The next header, which carries the set, is released 177
clk cycles after that header (161 beats and 16 stages), which is 1.54 us at
115 MHz and 1.36 us at 130 MHz, so the second COMMIT came about 16 cycles
early at 115 MHz and close to the release, on either side, at 130 MHz. The run at 130 MHz ended after 18 COMMITs, in its
fourteenth sweep.

All 33 COMMITs at 115 MHz and all 18 at 130 MHz were answered by the rule of
*Sea-Clutter Decorrelator: Ports and Registers*, section 4.4 (rejected when
the release edge is the deciding edge or later), and each release edge
loaded the flagged header into E16 (``commit_trace: 0 answers differ from
the rule`` at both periods). The design answered as specified, so the fault
is the bench's timing, and no metal-only change follows: the base level keeps
its RTL, and the bench in ``tb/`` is changed directly. ``make
commit-trace-bad`` reads the 130 MHz trace with ``apb_pslverr`` taken from
``apb_pready``, so that every COMMIT looks rejected, and the rule check fails
on it (13 answers differ).

3. Bench changes
================

The bench and model were changed in ``tb/`` on the RTL of release 2.0, and
*Sea-Clutter Decorrelator: Test Plan*, section 12, lists every change with
its reason and the document section that decides it, and every place read
for fixed timing. In short, the commits run holds the header that takes a
set in E15 with a withheld history word until the sweep's transfers are
answered, probes the deciding edge at each offset from -4 to +3 of the
release edge, and holds the flagged header in E15, E16 and E17 while a
COMMIT arrives. The resets runs time undisturbed copies at the run's clk
period and sweep each reset kind over the whole measured span. A COMMAND's
wait cycles are worked out over every phase of the clocks, the model keeps
both outcomes for a header during a COMMIT transfer even when the set is
unchanged, and the APB waits no longer slow the simulation.

Two documents changed with the bench. *Sea-Clutter Decorrelator: Ports and
Registers*, section 4.4, states the deciding edge, the window in silicon,
the release edge under any stall and the outcome of each COMMIT, and
section 4.1 gives 7 to 9 wait cycles at 130 MHz, where it gave 8 or 9 for
both grades. A probe of the new bench placed a COMMAND whose setup phase
ended 2 ps before a clk edge at 7.692 ns, and it completed after 7 wait
cycles, as the handshake gives at that phase.

4. Runs at both grades
======================

The twelve runs, before and after, are given below as the total of the
medians in ms (test plan, section 12.3, gives each run).

=================== =================== ===================
Bench               8.695 ns            7.692 ns
=================== =================== ===================
release 2.0         12 pass, 28,134     11 pass, 28,304
release 2.1         12 pass, 8,642      12 pass, 9,097
=================== =================== ===================

On the RTL of release 2.0 and its final netlist the release 2.1 bench gave
the results below.

======================================= =============================================
Check                                   Result
======================================= =============================================
``make bench-verilator`` (8.695 ns)     12 of 12
``make bench-130`` (7.692 ns)           12 of 12
``make check-bench-netlist`` (final     12 of 12 at 7.692 ns, about 25 s
netlist, 7.692 ns)
sign-off bench, gatesim, coverage and   bench 16 of 16, gatesim 24 of 24 (synthesized
mutants (8.695 ns)                      and final netlists), lines 100%, branches
                                        99.55%, mutants 29 of 30 and 20 of 20
``make commit-trace``                   87 COMMITs at each grade, 0 answers that
                                        differ from the rule
other clk periods                       12 of 12 at 3.0, 4.0, 5.0, 6.1, 10.0, 12.5
                                        and 20.0 ns
``make bench-130-bad`` and              the release 2.0 bench's commits run fails at
``check-bench-netlist-bad``             7.692 ns on the RTL and on the netlist, with
                                        the wrong COMMIT answers, as it must
======================================= =============================================

Coverage and mutants equal those of the release 2.0 bench on the same RTL
(lines 100%, branches 223 of 224, mutants 29 of 30 and 20 of 20), and the
survivor is mutant 30, ``act_comb_rank`` never reset, whose reset value no
output shows outside scan shift (test plan, section 8). Each new check of
the bench was seen to fail once on a scratch edit that was not committed:
the release rule one edge off, the held-stage expectations swapped, an
offset left unprobed, the withheld word one cell off, the tracked pipeline
one stage off, a release one stage early in a copy of the RTL, reset sweeps
cut two cycles short, and the wait-cycle bound lowered by one.

5. Release runs
===============

The release is commit 859136d. The runs below were made in one clean clone
of it, whose build folder started empty, and ``.ci/run`` in another.

=== =================================================== =============================================
Run Command                                             Result
=== =================================================== =============================================
R1  ``make signoff``                                    ``SIGNOFF PASS`` for scd and for scd-130, 30
                                                        passed each; scan 9 of 9 chains, reset 0
                                                        unknown outputs, idle 11.8% at 115 MHz and
                                                        11.7% at 130 MHz, the run list on the final
                                                        netlist 12 of 12 at 7.692 ns; ``make
                                                        bench-130`` 12 of 12, its bad input and the
                                                        netlist check's bad input failing as they
                                                        must; clock pin loads 12.40 / 13.22 fF;
                                                        both bases checked and both moved cells
                                                        stopped; 1,937 s
R2  ``signoff run signoff/scd.toml -D build=build       ``SIGNOFF PASS``, 30 passed, at both grades,
    --release`` and the same with                       side by side in about 13 minutes
    ``signoff/scd_130.toml``
R3  ``make handoff``, ``make handoff-check`` and        views written; read back 5 of 5, six SDC
    ``make handoff-check-bad``                          views and the grid trial included; each
                                                        broken view fails
R4  ``make antenna-strict``                             31 rules, 0 markers
R5  ``.ci/run`` in an empty home                        7 passed, 0 failed, 313 s
=== =================================================== =============================================

The closing lines of R1 and R2, and two lines of the run list at 7.692 ns
within R1 (``make bench-130``), read as below.

::

  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check_idle_power: PASS, idle power is 11.8% of full load
  check_idle_power: PASS, idle power is 11.7% of full load
  check_bench_netlist: PASS, 12 of 12 runs at clk 7.692 ns
  bench-130-bad: the release 2.0 commits run fails, as it must
  check-bench-netlist-bad: the release 2.0 commits run fails, as it must
  commits: probes per offset of the deciding edge from the release edge:
    -4:3 -3:3 -2:3 -1:3 0:3 1:3 2:3 3:3, 0 left open by coinciding edges
  resets: COMMAND copy, both resets hit the setup phase and clk cycles 0 to 31;
    undisturbed, it completes in cycle 26 and is idle to 28

The final DEF of R1 has the SHA-256 of release 2.0::

  c2171d33845f2394ada9bfe2efd15c8416d5410815ae4d39e53548f99f7a5a0b

Against release 2.0 the hand-off views of R3 are the same files, except
that the GDS differs in the date fields of its library and structure
records alone (255 records of 10,193,928) and each SPEF in its date line.
The layout's figures of R1 equal those of 2.0, as below.

================================= ============== ============== ============== ==============
Figure                            2.0, 115 MHz   2.1, 115 MHz   2.0, 130 MHz   2.1, 130 MHz
================================= ============== ============== ============== ==============
Setup WNS, func, slow (ns)        +1.515         +1.515         +0.512         +0.512
Hold WNS, fast (ns)               +0.053         +0.053         +0.053         +0.053
Cell area (um2)                   602,305        602,305        602,305        602,305
Workload power (mW)               47.18          47.21          53.16          53.17
Idle over full load               not run        11.8%          11.7%          11.7%
================================= ============== ============== ============== ==============

The workload power moved by 0.03 and 0.01 mW because the bench reads
STATUS after its first initialization three pclk cycles later rather than 12
clk cycles later, which moves the workload's window by 34 ns
(``bench_busy_start_ns`` 14,655 to 14,621). The record check compares each
run's figures with those recorded at 2.0 in ``runs/signoff.csv`` and passed
on all 21 at both grades.

6. Open items and what was not run
==================================

* The sign-off command runs the run list at 8.695 ns only. The run at
  7.692 ns is the project's own check in ``make signoff`` and CI.
* The full DRC deck, the edge-feed drop, ``make skew``, ``make
  domain-hold``, ``make worst-paths`` and ``make endpoint-classes`` were
  not run again, because the layout is the same DEF as 2.0's, where they
  were run.
* The places of the bench listed in *Sea-Clutter Decorrelator: Test Plan*,
  section 12.2, keep a clk count for a pclk-side lag or leave out a STATUS
  check, each with its limit.
* Mutant 30 survives, with the argument of the test plan, section 8.
* STATUS does not tell a COMMIT cut short by ``presetn`` and discarded from
  one kept and applied at once with no traffic (interface 4.4).
