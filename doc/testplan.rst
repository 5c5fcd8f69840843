=========================================
Sea-Clutter Decorrelator: Test Plan
=========================================

1. Testbench
============

1.1 Structure
-------------

The testbench ``scd_tb`` drives one instance of ``scd_top``, named ``dut``,
with its parameters at their defaults. It reaches the block only through its
ports, and reads ``STAT_COUNT`` from PARAMS after the first initialization,
so that the model sums as many statistics as the block. A reference model,
the package ``scd_model_pkg``, computes every output beat and every returned
history word from the accepted inputs, bit for bit as *Sea-Clutter
Decorrelator: Specification*, section 3, defines them. It keeps
the four maps of 1,024 words, the combiner history, the configuration set in
use and the set pending, and it applies the sweep framing and discards of
*Sea-Clutter Decorrelator: Ports and Registers*, section 1.3.

The bench contains the following parts.

================= =====================================================================
Part              Function
================= =====================================================================
Video source      offers planned beats in order, holds each until it transfers, and
                  drives random values on the data lines while valid is low
History fabric    offers the stored word of each planned cell in cell order, up to two
                  words ahead, stores each returned word by cell index, and restarts
                  its list with ``rst_n`` (interface 5.2)
Sinks             drive ``vid_out_ready`` and ``hist_out_ready``, high or in random
                  bursts
APB master        one transfer at a time, in the first pclk cycle after a request,
                  with random address and data while ``apb_psel`` is low
Monitor           samples every port at each rising edge of ``clk`` and runs the
                  checks of section 2
Scoreboard        orders the accepted beats, commands, initializations and resets, and
                  compares each output with the model
================= =====================================================================

1.2 Order-free cases
--------------------

Where the documents leave an order free, the bench accepts every outcome they
allow. Where the outcome reaches the datapath, the scoreboard keeps one model
state for each, and drops a state as soon as an output disagrees with it. A
run fails when no state is left. The cases are listed below.

================================================ ============== ==========================================
Case                                             Document       Outcomes kept
================================================ ============== ==========================================
header accepted while a COMMIT is in progress    interface 4.4  old set or new set, for the whole sweep
COMMAND cut off by ``rst_n``                     interface 5.2  completion with or without an error
COMMIT cut off by ``presetn``                    interface 5.4  set discarded or kept
REINIT cut off by ``presetn``, or started during interface 5.3, an initialization or none
the initialization after ``rst_n`` and completed 5.4
after it
``presetn`` after the release of ``rst_n``       interface 4.6, SHADOW_STALE set or clear until the next
                                                 5.2            COMMIT
copy after ``rst_n`` racing an APB write         interface 5.2  shadow values before or after the write
INIT_DEV of a re-initialization                  interface 5.3  set in use, set pending, or the set of a
                                                                header that had not reached E5
beat accepted while a REINIT is in progress      interface 5.3  placed by the initialization's 512 or more
                                                                cycles of ``vid_in_ready`` low
================================================ ============== ==========================================

The clk side answers a copy no earlier than two synchronizer edges, one edge
and three wait cycles after ``copy_req`` rises at the start of the access
phase (*Sea-Clutter Decorrelator: Specification*, section 5.2). A COMMAND cut
off by ``rst_n`` less than 4 clk cycles into its access phase must therefore
end with an error, and a copy cut off by ``presetn`` less than 3 clk cycles
into it is taken as discarded. Whether a REINIT of the table acted is settled
40 clk cycles after its transfer ends or is abandoned, when the clk side has
decided. An initialization holds ``vid_in_ready`` low from within 2 cycles of
that decision, so a low run of 20 cycles or more at that time counts as one.

A REINIT that has completed on APB must be followed by the initialization
before any further beat is accepted. A REINIT that completes while the
initialization after ``rst_n`` is running or due adds nothing, so
``vid_in_ready`` must stay high once that initialization ends.

1.3 Selection and results
-------------------------

A run is selected by ``+test=NAME`` and ``+seed=N`` (default 1). The clk period
is taken from ``+period_ns`` (default 8.695 ns, the 115 MHz grade) and pclk
runs at 20 ns. The power workload of the 130 MHz grade passes
``+period_ns=7.692`` (section 11). A run
ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and
``$error`` after the first eight mismatches or at the end. A watchdog fails a
run after 3 ms of simulated time (6 ms in the resets runs), after 20,000
cycles without an output beat
while beats are in flight, or after 400 wait cycles of one APB transfer. Each
run prints what it checked before its verdict.

2. Checks
=========

The monitor and the APB master make the checks below in every run. A stall-free
beat is one accepted and delivered while the sinks are high in every cycle and
the fabric offers every word it can, with no disturbance since the pipeline
last drained.

================ ================================================================ =========
Check            Rule                                                             Interface
================ ================================================================ =========
Output beats     every ``vid_out`` beat equals the model's, in order              1.4
Returned history every ``hist_out`` word equals {history[119:0], c}, in order     1.5
Latency          18 cycles on every stall-free beat, at least 18 on any other     1.6
History timing   a stall-free cell returns its word at the edge 11 cycles after   1.6
                 acceptance
Interlock        ``vid_in_ready`` low whenever a cell of the predicted index was  2.2
                 accepted at one of the last 8 edges
Input ready      on stall-free cycles outside initialization, ``vid_in_ready``    2.1, 2.3
                 high exactly when the interlock allows
History ready    on stall-free cycles, ``hist_in_ready`` high exactly when the    1.5
                 input buffer holds fewer than two words
Handshake source ``vid_in_ready``, ``hist_in_ready`` and both output valids do    1.2
                 not change between clock edges while the inputs do
Held outputs     data, header and last of an idle stream hold the last beat       1.2
                 offered, 0 after reset, and an offered beat does not change
                 until it transfers
Reset outputs    both readies and both output valids low in reset, and            5.2, 5.3
                 ``hist_in_ready`` low for 512 cycles after it
Recovery         after every reset of the sweeps of section 3.1, an output beat   5
                 within 1,000 cycles of ``vid_in_ready`` rising, then a
                 SNAPSHOT that must be accepted, the counters, STATUS, and the
                 shadow registers after ``presetn``
Initialization   512 or more cycles of ``vid_in_ready`` low, at most 560 after a  5.3
                 REINIT without stalls, none for a REINIT during a running or
                 due initialization
Registers        reset values, field masks, ``apb_paddr[1:0]`` ignored,           4.1, 4.2
                 completion in the first access cycle
Read data        in every pclk cycle, ``apb_prdata`` holds the data of the last   4.1
                 completed read, changes only in the completing cycle of a read,
                 and is 0 from ``presetn`` until the next read completes
Errors           ``apb_pslverr`` on unmapped addresses and writes to read-only    4.1, 4.4
                 registers, with nothing changed
Commands         a COMMIT rejected while a set is pending in an open sweep,       4.1, 4.4,
                 accepted when none can be, rejected in the first access cycle    5.2
                 while ``rst_n`` is held, completed within 8 pclk cycles of
                 ``rst_n`` falling during it and with an error if it fell within
                 4 clk cycles of the access phase, ``apb_pready`` low for 8 to
                 10 cycles otherwise, and for at least 8 cycles on any COMMAND
                 with a bit set that completes without an error or a reset,
                 one held behind the copy after ``rst_n`` included
Counters         SWEEPS, FRAME_ERRORS and DETECTIONS within the counts seen at    4.5
                 the start and end of the SNAPSHOT, exact when idle, 0 after
                 either reset, and 0 from a SNAPSHOT cut off by ``rst_n``
Status           each STATUS bit where its value is settled at both ends of the   4.6
                 read, three pclk cycles of lag allowed, and the bits from the
                 clk domain from 6 pclk cycles after ``presetn``, when their
                 synchronizers have restarted
================ ================================================================ =========

3. Runs
=======

The runs are listed below with the design review findings of *Sea-Clutter
Decorrelator: Design Review* that each covers. Each time is the wall time of
one run of this bench on the base RTL in Verilator 5.046, taken as the median
of four passes over the twelve runs, made one run at a time on a machine
that ran other jobs.

======================== ========================================================== ========== ============= ========
Run                      Content                                                    Findings   Interface     Time (s)
======================== ========================================================== ========== ============= ========
``+test=workload``       two rounds of full sweeps over the four carriers back to   S3         1.4 to 1.6,   0.5
                         back, then 2,000 idle cycles and a SNAPSHOT                           4.5
``+test=stalls +seed=1`` 70 random sweeps of 0 to 1,040 cells with stray cells and  S3         1.2 to 1.6,   1.4
                         cut sweeps, random stalls on all four streams, random                 4, 5.3
                         commits, writes, STATUS reads, SNAPSHOTs and two REINITs
``+test=stalls +seed=2`` the same with another seed                                 S3         as above      1.4
``+test=commits``        24 back-to-back sweeps of 160 cells with every field       R1, S4, S5 4.4, 4.5      0.3
                         changed at each header, a second COMMIT rejected while
                         pending, a COMMIT in a 40-cycle gap of an open sweep
``+test=shadow``         writes to every shadow register right after each COMMIT,   R2, S2     4.4           0.4
                         COMMITs with no video, a header at each of 48 phases of a
                         COMMIT, a second COMMIT rejected while pending
``+test=resets +seed=1`` ``rst_n``, ``presetn`` and both for 80 ns in mid-traffic   R3, S1, S2 4.1, 4.4 to   7.0
                         from random states, after odd and even commit counts, with            4.6, 5
                         an APB access and a beat offered in the first cycle after
                         each; the three reset sweeps of section 3.1; a COMMIT
                         rejected under ``rst_n``
``+test=resets +seed=2`` the same with another seed, the COMMIT and the REINIT of   R3, S1, S2 as above      6.8
                         the sweeps on the other offsets
``+test=reinit``         REINIT during the last cells of a full sweep, with and     R4, S6     5.3           1.0
                         without ``vid_out`` held, then each carrier's next full
                         sweep from initial values; REINIT at 12 offsets from the
                         start of a sweep; REINIT with cells 0 to 7 held in E2 to
                         E9 for 600 cycles by a withheld history word, and with a
                         header and a cell waiting in the input buffer behind a
                         held ``vid_out``
``+test=short``          sweeps of 0 to 8 cells back to back in every order of      R5         2.2, 2.3      0.6
                         carrier and length (1,297 sweeps), and the example of
                         interface 2.3
``+test=half``           back-to-back sweeps of 512 to 520 cells, on one carrier    R6         1.6           0.5
                         and on changing carriers
``+test=framing``        cells before any header, sweeps of 1,024, 1,027 and 1,030  S4, S5     1.3, 4.4      0.3
                         cells, headers in open sweeps, a COMMIT in a gap of an
                         open sweep, a rank change with the flagged header directly
                         after the last cell
``+test=registers``      register map, masks and errors, every COMMAND combination, R3         4, 5.4, 5.5   0.4
                         counters, STATUS bits, ``presetn`` alone, a long ``rst_n``
                         with rejected commands
======================== ========================================================== ========== ============= ========

The macro port collision assertion of the SRAM wrapper is active in every run,
which covers R6 beyond ``half``.

3.1 Reset sweeps
----------------

Each resets run sweeps the resets across the two copy handshakes as listed
below. Every reset lasts exactly 80 ns, the minimum of interface 5.1, and is
asserted and released clear of the edges of both clocks, after a random wait
of 20 to 200 clk cycles with stall-free traffic flowing and a random set
committed. Offsets are counted in clk cycles, so that each falls in another
clk cycle, and every pclk cycle of the window receives two or three of them.

=================== ======================= ============ ================= ====================================
Sweep               Offset 0 at             Offsets      Resets            Command
=================== ======================= ============ ================= ====================================
COMMAND copy        start of the access     0 to 25 clk  ``rst_n``,        COMMIT with SNAPSHOT, or REINIT with
                    phase                   cycles       ``presetn``, both SNAPSHOT, alternating by offset
Own copy after      release of a first      0 to 33 clk  ``rst_n``,        none
``rst_n``           ``rst_n``               cycles       ``presetn``, both
COMMAND behind the  release of ``rst_n``    0 to 15 pclk none              REINIT with SNAPSHOT, or COMMIT with
own copy                                    cycles                         SNAPSHOT, alternating by offset
=================== ======================= ============ ================= ====================================

An undisturbed COMMAND completes 8 to 10 pclk cycles after its access phase
starts, at most 200 ns or 23 clk cycles later, which the 26 offsets pass.
After ``rst_n`` the own copy starts at most 3 clk and 3 pclk cycles after
the release and takes as long as a COMMAND, so it ends within about 290 ns,
which the 34 offsets of 8.695 ns pass. Seed 1 cuts the COMMIT at odd offsets
and seed 2 at even ones, so the two runs together cut each command at every
offset. After each reset the recovery checks of section 2 are made, and each
episode of the first sweep starts with a COMMIT that must be accepted.

4. Review findings
==================

The findings of *Sea-Clutter Decorrelator: Design Review* are covered as
listed below. R7 to R10 concern timing, size and pins, which no run of the
testbench can show.

==== ============================== =====================================================
ID   Runs                           Coverage
==== ============================== =====================================================
R1   commits, stalls                a new set at every header of back-to-back sweeps; the
                                    model applies each set to whole sweeps only
R2   shadow                         writes in the cycles after each COMMIT, COMMITs with
                                    no video, a header at 48 phases of a COMMIT
R3   resets, registers              every reset alone and together at every clk cycle of a
                                    COMMAND copy and of the own copy, odd and even commit
                                    counts, COMMITs rejected under ``rst_n``, recovery
R4   reinit                         REINIT at the last cells of a sweep, with ``vid_out``
                                    held, and with cells waiting in E2 to E9
R5   short                          every pair of carrier and length of 0 to 8 cells
R6   half, every run                sweeps of 512 to 520 cells, and the port collision
                                    assertion of the SRAM wrapper
R7   none                           placed timing of E11 to E13 in the run records
R8   none                           hold at both corners after the clock tree
R9   none                           cell counts per STAT_COUNT in the run records
R10  none                           pin placement check in CI
S1   resets                         the history join check after every ``rst_n``: the
                                    first word after reset must belong to the first cell
S2   resets, shadow                 ``presetn`` at every clk cycle of a COMMAND copy and of
                                    the own copy, writes held during the own copy
S3   every run                      latency of 18 on every stall-free beat
S4   commits, framing               a COMMIT in a gap of an open sweep stays pending
S5   commits, framing               ranks and weights changed at headers that directly
                                    follow the last cell
S6   reinit                         REINIT with a cell in the input buffer, in E2 to E9,
                                    or in the second input buffer entry, each write-back
                                    before the initialization
==== ============================== =====================================================

5. Figures
==========

The workload run prints the figures below for sign-off.

========================= ===================================================================
Figure                    Meaning
========================= ===================================================================
``latency_cycles``        largest latency of a stall-free beat, in clk cycles
``beats_per_kcycle``      input beats accepted per 1,000 cycles from the header of the second
                          sweep to the header of the seventh
``busy_start_ns``,        the same window in ns, for power at full load
``busy_end_ns``
``idle_start_ns``,        2,000 cycles with clocks running and no traffic, 200 cycles after
``idle_end_ns``           the last output
========================= ===================================================================

6. Running
==========

``make bench-verilator`` builds the bench in Verilator and runs every run that
design.json lists. ``make bench-sim`` runs them in the simulator. Both add the
kit's SRAM model and a clock-gate cell model, and fail when any run fails. All
twelve runs take about 20 s in Verilator, of which the two resets runs take
14 s, and the build about 20 s. These figures add up the medians of section
3, and the build was timed twice, at 19.6 s and 20.3 s. The four passes took
18.4 to 21.5 s each, as the load of the machine changed. In sign-off's
gate-level simulation each resets run takes about 75 s. The runs must stay
under 40 s together, because sign-off repeats them for every mutant and in
gate-level simulation.

7. Sensitivity
==============

The bench was run against copies of the RTL with one fault each. Each fault
below failed the runs listed.

=============================================== ==========================================
Fault                                           Runs that failed
=============================================== ==========================================
normalization shift one bit off                 all
mean updated at DEV_RATE                        stalls, commits, shadow, resets, reinit,
                                                framing, registers
combined value one rank off                     all
interlock one cycle short                       stalls, short, framing
detection at video above THRESHOLD              workload, stalls, commits, shadow, resets,
                                                short, framing, registers
COMMIT never rejected                           stalls, commits, shadow, resets
history bytes shifted by one                    all
no framing error for a header in an open sweep  stalls, framing, registers
statistic ranks loaded one stage early          stalls, commits, shadow, resets, framing
saturation at 512 instead of 256                stalls, commits, shadow, resets, framing,
                                                registers
combiner history left out of initialization     resets, reinit, registers
STATUS bits 0 and 1 swapped                     stalls, commits, shadow, resets, framing,
                                                registers
staging copied when the command is carried out  resets
``vid_in_ready`` gated by idle input data       all
COMMAND not abandoned when ``rst_n`` rises in   resets
the other domain
``apb_prdata`` also loaded in write transfers   all
COMMAND held behind the copy after ``rst_n``    resets (both seeds)
completed with that copy
initialization started with cells still in E2   reinit
to E9
initialization started with a cell in the       reinit
second input buffer entry
REINIT during the initialization after          resets (both seeds)
``rst_n`` kept for later
=============================================== ==========================================

The last five faults were run on the present bench with the RTL's assertions
removed, as sign-off's mutant check runs it. The others were run on the bench
before the reset sweeps and the ``apb_prdata`` check were added. The check of
an error after an early ``rst_n`` and the discarding of a copy cut off by an
early ``presetn`` were each seen to fail when the bench's bound was widened
from 4 and 3 clk cycles to 20.

8. Mutants
==========

Sign-off's mutant check with its default draw gives the figures below.
Mutants that sign-off proved equivalent or set aside were replaced by others
of the draw.

========= ========== ========== ==============================================
Draw      Caught     Survivors  Replaced
========= ========== ========== ==============================================
all       29 of 30   30         25 proved equivalent, 2 and 7 set aside
control   20 of 20   none       none
========= ========== ========== ==============================================

Four of the caught mutants hang a run rather than fail it. The survivor is
listed below with its reason.

====== ================================================ =========================================
Number Change                                           Reason it cannot be observed
====== ================================================ =========================================
30     ``act_comb_rank`` of the combiner never reset    after ``rst_n`` the intake applies the
                                                        copied set with ``cfg_apply`` before it
                                                        initializes the maps and before any beat
                                                        is accepted, so the reset value is always
                                                        overwritten before a cell uses it
====== ================================================ =========================================

Survivors 13, 91, 96 and 107 of the earlier draw are now caught, by the
``apb_prdata`` check in every run (13), by the two new re-initialization steps
of the reinit run (91 and 96), and by the wait count of a COMMAND held behind
the copy after ``rst_n`` in the resets runs (107). A COMMAND held behind that
copy is checked through its wait count alone, because its effects equal those
of the copy: the same shadow values, counters at 0, and a REINIT that adds
nothing.

9. Limits
=========

Scan shift is not exercised. ``scan_en`` and ``test_mode`` stay low in every
run, and ``scan_out`` is not checked, because after layout the scan chains
drive it in every mode and the gate-level runs on the final netlist must pass.
The ``test_mode`` bypass of the reset synchronizers is left to the scan shift
check on the netlist, and its arm in ``scd_reset_sync`` is the one branch of
the RTL that the runs leave uncovered (223 of 224).

Latency, ready and history timing are checked exactly only without stalls.
With stalls only their bounds are checked. STATUS.SHADOW_STALE is checked
only where writes since the last COMMIT cannot matter, because the documents
name ``presetn`` alone as what sets it, and it is not checked after a
``presetn`` that followed the release of ``rst_n`` until the next COMMIT.
The STATUS bits from the clk domain are not checked in the first 6 pclk
cycles after ``presetn``, which the documents leave open.

The ports do not show when the clk side answers a copy. Between 4 clk cycles
into the access phase and the completion, a COMMAND cut off by ``rst_n`` may
therefore end with or without an error, and a copy cut off by ``presetn``
between 3 clk cycles and the completion may be kept or discarded. Resets are
asserted and released only clear of the clock edges, so the bench does not
test a reset that changes at an edge. The reset sweeps run with stall-free
traffic, and the stalls runs have no resets.

10. The last cell's flag
========================

The chip's scan converter writes its end-of-sweep marker over the last range
cell of every sweep, so the cell beat on ``vid_out`` that carries
``vid_out_last`` has its detection flag, bit 8, at 0 whatever its video and
THRESHOLD, and DETECTIONS does not count that cell. The video, the header
beats, the latency of 18 cycles and the throughput are unchanged
(*Sea-Clutter Decorrelator: Specification*, section 11). Release 1.3 made the
rule in metal only and brought this bench, with the same twelve runs and the
cases of the rule within the framing run, as section 10.3 describes. From
release 1.4 the rule is in the RTL and the bench stands in ``tb/``. It is
held fixed through the release 1.4 and 2.0 work, so that its measures and
checks do not move with that work, and a fault found in it is listed as an
open item, not edited.

10.1 Model and checks
---------------------

The bench keeps every run and check of the release 1.2 bench. Its model computes
the video and flag of each cell as before, clears the flag of a cell whose
beat carries last, and counts the flags that remain. A sweep cut off by a
header, or one whose last flag comes on a discarded beat after cell 1,023,
has no cell beat with last on ``vid_out``, so its final cell keeps its flag.
The bench adds the checks below. The monitor makes the first in every run,
and the cases of the rule in the framing run make the other two.

================ ================================================================ =========
Check            Rule                                                             Interface
================ ================================================================ =========
Last cell        a cell beat with ``vid_out_last`` high has bit 8 low             1.4
Detections       DETECTIONS, read after a SNAPSHOT with the pipeline drained,     4.5
                 equals the number of flagged cells that the model predicts and
                 the number seen on ``vid_out``
Planned video    the video of every last cell equals the video planned for it     1.4
================ ================================================================ =========

On the release 1.3 and 1.4 RTL the workload run gives the same figures of
section 5 as on the release 1.2 RTL, with ``latency_cycles`` at 18 and
``beats_per_kcycle`` at 1000.

10.2 Video of the last cell
---------------------------

The cases of the rule set the video of each last cell through the history
words, so that it does not depend on the samples. Statistic 0 takes rank 8
with a weight W, and every other statistic has weight 0. The fabric's word
for each cell holds one level L in all 16 bytes. At least 9 of the 17 ranked
values then equal L, even after seven words of that cell have come back with
a new combined value in byte 0. The value of rank 8 is therefore L, and the
video is clamp((L * W) >>> OUT_SHIFT, 0, 255). The levels are written while
the pipeline is drained, and sweeps planned together end on different cells,
so that each last cell keeps the level planned for it. Every header carries
azimuth bit 8 set, so that a clear reaching a header beat would change its
data.

The last-cell cases use W 16, OUT_SHIFT 4 and THRESHOLD 128, which makes the
video equal to the level. They cover the cases below, and read DETECTIONS
after each group of sweeps.

=================== ============================================ ======================
Case                Sweeps, back to back                         Levels of the last
                                                                 cells
=================== ============================================ ======================
Above, at and below 64, 50, 30, 20 and 10 cells                  200, 60, 128, 127
                                                                 and 255
One cell            four sweeps of one cell on the four          220, then 128 and
                    carriers, then two groups of two one-cell    128, then 90 and 90
                    sweeps with empty sweeps among them
Back to back        2 to 9 cells, an empty sweep, 100, 99 and    230 for odd lengths
                    98 cells on one carrier, an empty sweep      and 50 for even ones,
                                                                 then 200, 30 and 180
Stalls              33 to 40 cells with random stalls on all     180 for odd lengths
                    four streams                                 and 100 for even ones
Cut off             20 cells cut off by a header that opens a    220 on both final
                    sweep of 30 cells, then 1,024 cells and a    cells, which keep
                    discarded cell with last, then an empty      their flag, and 70 on
                    sweep                                        the sweep of 30
Full sweep          1,024 cells                                  240
=================== ============================================ ======================

The run fails unless at least one last cell had video above THRESHOLD, one
had video equal to it and one had video below it, and unless both cut sweeps
ended on a flagged cell. In the framing run, 17 last cells were above
THRESHOLD, 3 were at it and 14 were below.

The DETECTIONS rounds commit a new set in each of four rounds, with W from
8 to 40, OUT_SHIFT from 3 to 6, and THRESHOLD between a third of the largest
video and the largest. A level at or above the lowest one that reaches
THRESHOLD makes a flagged video, and a lower level an unflagged one. Each
round has eight steps. A step plans a sweep of 1, 2 to 40, 41 to 300 or
1,024 cells, whose last cell is at or above THRESHOLD in seven cases of ten.
An empty sweep and a second sweep of 1 to 60 cells may follow it back to
back. The step then drains the pipeline, issues a SNAPSHOT and reads
DETECTIONS. Rounds 2 and 4 stall all four streams at random. The rounds run
once with seed 1 and once with seed 2. Each time every random stream of the
bench is seeded again, so the rounds do not depend on the ``+seed`` of the
run. For each seed, the run fails unless some DETECTIONS read came after a
last cell that release 1.2 would have flagged and counted, and unless some last cell
was below THRESHOLD.

10.3 Runs
---------

Sign-off accepts at most 12 runs in the design's run list, and the release
1.2 design already had twelve. The run list is therefore the twelve runs of
section 3, and the cases of the rule run within
``+test=framing``, whose subject is the framing of sweeps. The framing run
first makes its own steps and checks of section 3, unchanged. Before each of
the three parts that follow, it asserts ``rst_n`` and ``presetn`` together
for 80 ns, clear of the clock edges. Each part therefore starts from the
reset values, with the counters at 0 and a single model state.

The framing run makes the parts below in order.

=================== ============================================================ =========
Part                Content                                                      Interface
=================== ============================================================ =========
Framing             the steps of section 3                                       1.3, 4.4
Last cells          the cases of section 10.2, with 9 DETECTIONS reads           1.4, 4.5
Rounds of seed 1    32 steps of section 10.2, with 32 DETECTIONS reads, 24 of    1.4, 4.5
                    them after a cleared last cell
Rounds of seed 2    32 steps with another draw, with 32 DETECTIONS reads, 25 of  1.4, 4.5
                    them after a cleared last cell
=================== ============================================================ =========

Measured as in section 3, the framing run takes about 1.8 s in Verilator,
and the twelve runs take about 26 s together, against 20 s for the release
1.2 bench. The bench also simulates about a quarter slower than the release
1.2 bench in the runs that do not reach these parts, for a reason not yet
known.

For a focused run, ``+test=last_cell`` makes the last-cell cases alone, and
``+test=last_count`` makes the rounds of the seed that ``+seed`` gives, 1 by
default. The run list names neither.

10.4 Sensitivity
----------------

At release 1.3 the bench was run against the release 1.2 RTL and against
copies of the release 1.3 RTL with one fault each in the two changed lines. Each of them failed the framing
run, first at the step listed below. Each also failed the focused runs
``+test=last_cell`` and ``+test=last_count`` with seeds 1 and 2.

================================================== =========================================
Fault                                              First failure in the framing run
================================================== =========================================
release 1.2 RTL                                    framing steps, a flagged last cell
flag of the last cell not cleared                  framing steps, a flagged last cell
last cell still counted in DETECTIONS              framing steps, DETECTIONS at the first
                                                   SNAPSHOT
header and last terms of the clear swapped         framing steps, a flagged last cell
header term of the clear inverted                  framing steps, a flagged last cell
header term of the clear left out                  last-cell cases, the header of an empty
                                                   sweep
header term of the counter step left out           framing steps, DETECTIONS at the first
                                                   SNAPSHOT
header term in place of last in the counter step   framing steps, DETECTIONS at the first
                                                   SNAPSHOT
================================================== =========================================

A run stops at its eighth mismatch, so where the framing steps fail first the
parts of the rule do not run. The focused runs show that those parts alone
catch each fault. The framing steps have no header with data bit 8 set, so
only the parts of the rule catch a clear that reaches the header of an empty
sweep. Each failure comes from the bench's own comparisons, so it stands with
the RTL's assertions removed. On the release 1.2 RTL the bench also fails
every run of section 3 except ``reinit``, whose last cells stay below
THRESHOLD, so releases 1.0 to 1.2 are checked with their own bench, which
their commits hold.

In release 1.4 the rule is one gate, ``detect_kept``, ahead of the vid_out
buffer, and the counter step takes the same gated flag. The faults above
were made in release 1.3's lines and were not made again in these. Sign-off's
mutant draw on the release 1.4 RTL placed one mutant in the changed lines,
``vid_write`` held at 0 in the counter step, which the registers run caught,
and left no survivor there. Its coverage check passed on the same RTL.

11. Release 2.0: two speed grades
=================================

Release 2.0 adds a 130 MHz grade for clk beside 115 MHz, and one layout,
built for 130 MHz, is signed off at both (*Sea-Clutter Decorrelator:
Specification*, section 6.2). The function, the latency and every output
cycle by cycle are those of release 1.4, so the bench and its model are
held fixed, unchanged since release 1.3, as section 10 gives.

11.1 Period
-----------

The bench takes clk's period from ``+period_ns``, and nothing else in it
depends on the grade. The run list of section 3 names no period, so it runs
at the default of 8.695 ns under both sign-off configurations. The 130 MHz
configuration runs its power workload as ``+test=workload
+period_ns=7.692``, because the sign-off command needs the workload to run
clk at the period of the grade's constraints, within 1%. The 115 MHz
configuration runs the workload at the default period.

The idle-power check of the project's own checks runs the same bench on the
routed netlist at the layout's grade, 130 MHz. It reads clk's period from
the grade's constraints file and passes it as ``+period_ns``, and it must
fail on a grade that has no constraints file.

11.2 Checks at each grade
-------------------------

The checks that take a grade are listed below with the grades, in MHz, at
which they run.

===================== =========== ================================================
Check                 Grades      How the grade reaches it
===================== =========== ================================================
sign-off timing       115 and 130 modes func, shift and capture with the port
                                  budgets and the crossing and reset bounds; each
                                  configuration's modes read its grade file first
sign-off power        115 and 130 the workload run, at the default period for
                                  115 MHz and with ``+period_ns=7.692`` for
                                  130 MHz, each against its own limit
sign-off area         115 and 130 one layout, one limit of 621,340 um2
run list and mutants  115         the same design and bench in both
                                  configurations, at the default period, with
                                  coverage and mutants
early sign-off        115 and 130 ``make ci-early``, both configurations on the
                                  placed layout
flow constraints      115 and 130 ``make ci-flow``, each mode with each grade file
                                  and the flow's constraints at 130 MHz
hand-off SDC          115 and 130 ``make handoff-check`` reads each mode's SDC of
                                  both grades on the routed netlist
endpoint classes      115 or 130  ``make endpoint-classes`` with ``GRADE=115`` or
                                  ``GRADE=130``
idle power            130         the own check reads clk's period from the
                                  130 MHz grade file
Liberty read-back     115         the models are written under the 115 MHz
                                  constraints
metal-only change     115         the change's configuration and own checks
scan and reset from X none        the own checks take no grade
===================== =========== ================================================

11.3 Limits
-----------

The sign-off command runs the run list at 115 MHz alone, and at 130 MHz
only the workload run, in the power check and the idle-power check.
``make bench-130`` runs all twelve runs in Verilator with clk at 7.692 ns,
so that the reset sweeps and the copy handshake see the ratio of clk to pclk
that 130 MHz gives. Eleven pass. The commits run fails on 8 of its COMMIT
answers, as below.

::

  [12813.3 ns] MISMATCH commits: COMMAND 1 answered pslverr 0, expected 1
  [13213.3 ns] MISMATCH commits: COMMAND 1 answered pslverr 1, expected 0

The run sends a second COMMIT a fixed number of APB transfers after the
first in some sweeps and expects it to be rejected, because the staging set
is locked until the flagged header of the next 160-cell sweep has left E17.
At 130 MHz that header leaves about 150 ns sooner, before the second
COMMIT arrives, so the design accepts it, and every later answer of the run
is off by one commit. This reading comes from the run's stimulus and log,
not from a waveform. The bench is held fixed, so the miss stands in
``signoff/pending`` as the project's row ``bench-130``. In timing the
crossings are bounded by one clk period at each grade.
