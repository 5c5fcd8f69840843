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
