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
INIT_DEV of a re-initialization                  interface 5.3  set in use when it starts: the one in use
                                                                at the REINIT, a pending set that the same
                                                                COMMAND applies at once, or the set of a
                                                                header that had not reached E5
beat accepted while a REINIT is in progress      interface 5.3  placed by the initialization's 512 or more
                                                                cycles of ``vid_in_ready`` low
================================================ ============== ==========================================

The model keeps these INIT_DEV outcomes for every initialization, a pending
set's even where nothing applies it and a header's after it has entered E5
during the initialization, which is more than interface 5.3 allows. The reinit
run therefore reads every map word back and checks the INIT_DEV that each
holds (section 3).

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
runs at 20 ns. Every run passes at both grades, 8.695 ns and 7.692 ns
(section 12), and its expectations at a crossing between the clocks follow
from the documents at any ratio of the two. A run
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
last drained. A stall that the bench makes on purpose (section 3.2) ends
stall-free flow until the pipeline next drains, and the checks against the
tracked pipeline stand in for the stall-free ones meanwhile.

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
                 until it transfers; ``scan_out`` is 0 in every cycle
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
                 4 clk cycles of the access phase, ``apb_pready`` low otherwise
                 for as many cycles as the copy handshake gives over every
                 phase of the clocks at the run's clk period (8 or 9 at
                 8.695 ns, 7 to 9 at 7.692 ns), and for at least the fewest of
                 them on any COMMAND with a bit set that completes without an
                 error or a reset, one held behind the copy after ``rst_n``
                 included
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
one run of the release 2.1 bench in Verilator 5.046 with clk at 8.695 ns,
taken as the median of four passes over the twelve runs, made one run at a
time on a machine that ran other jobs. Section 12 gives the times at both
grades.

======================== ========================================================== ========== ============= ========
Run                      Content                                                    Findings   Interface     Time (s)
======================== ========================================================== ========== ============= ========
``+test=workload``       two rounds of full sweeps over the four carriers back to   S3         1.4 to 1.6,   0.2
                         back, then 2,000 idle cycles and a SNAPSHOT                           4.5
``+test=stalls +seed=1`` 70 random sweeps of 0 to 1,040 cells with stray cells and  S3         1.2 to 1.6,   0.7
                         cut sweeps, random stalls on all four streams, random                 4, 5.3
                         commits, writes, STATUS reads, SNAPSHOTs and two REINITs
``+test=stalls +seed=2`` the same with another seed                                 S3         as above      0.5
``+test=commits``        24 back-to-back sweeps of 160 cells with every field       R1, S4,    4.4, 4.5      0.2
                         changed at each header, the flagged header held in E15     S5, R33,
                         until each sweep's transfers are done, a second COMMIT     R34, R36
                         rejected while pending, a COMMIT in a 40-cycle gap of an
                         open sweep, 24 release probes and the three held stages
                         of section 3.2
``+test=shadow``         writes to every shadow register right after each COMMIT,   R2, S2     4.4           0.2
                         COMMITs with no video, a header at each of 48 phases of a
                         COMMIT, a second COMMIT rejected while pending
``+test=resets +seed=1`` ``rst_n``, ``presetn`` and both for 80 ns in mid-traffic   R3, S1,    4.1, 4.4 to   2.5
                         from random states, after odd and even commit counts, with S2, R39    4.6, 5
                         an APB access and a beat offered in the first cycle after
                         each; the three reset sweeps of section 3.1; a COMMIT
                         rejected under ``rst_n``
``+test=resets +seed=2`` the same with another seed, the COMMIT and the REINIT of   R3, S1, S2 as above      2.6
                         the sweeps on the other offsets
``+test=reinit``         REINIT during the last cells of a full sweep, with and     R4, S6     5.3           0.3
                         without ``vid_out`` held, then each carrier's next full
                         sweep from initial values; REINIT at 12 offsets from the
                         start of a sweep; REINIT with cells 0 to 7 held in E2 to
                         E9 for 600 cycles by a withheld history word, and with a
                         header and a cell waiting in the input buffer behind a
                         held ``vid_out``; all 4,096 map words read back after a
                         REINIT whose flagged header enters E5 from one edge
                         before to four edges after the initialization starts,
                         after a second REINIT, with a set pending and after a
                         set applied at once
``+test=short``          sweeps of 0 to 8 cells back to back in every order of      R5         2.2, 2.3      0.3
                         carrier and length (1,297 sweeps), and the example of
                         interface 2.3
``+test=half``           back-to-back sweeps of 512 to 520 cells, on one carrier    R6         1.6           0.3
                         and on changing carriers
``+test=framing``        cells before any header, sweeps of 1,024, 1,027 and 1,030  S4, S5     1.3, 4.4      0.8
                         cells, headers in open sweeps, a COMMIT in a gap of an
                         open sweep, a rank change with the flagged header directly
                         after the last cell
``+test=registers``      register map, masks and errors, every COMMAND combination, R3         4, 5.4, 5.5   0.1
                         counters, STATUS bits, ``presetn`` alone, a long ``rst_n``
                         with rejected commands
======================== ========================================================== ========== ============= ========

The macro port collision assertion of the SRAM wrapper is active in every run,
which covers R6 beyond ``half``.

3.1 Reset sweeps
----------------

Each resets run first times undisturbed copies at the clk period of the run,
so that its sweeps cover the whole copy handshake at any ratio of clk to
pclk. A COMMAND copy is timed from the pclk edge that ends its setup phase
to the edge at which ``apb_pready`` completes it. Sixteen are timed, with
their setup phases 11 pclk cycles apart so that they end at spread phases of
clk, one in four a REINIT with SNAPSHOT and the others a COMMIT with
SNAPSHOT. The copy after ``rst_n`` holds configuration writes until it has
finished (interface 4.4), so forty such copies are timed from the release of
``rst_n`` to the completion of the first write that waits, each cut off by
the next ``rst_n``. The longest of each, with one idle pclk cycle added, is
the span that every reset kind must hit.

The sweeps are listed below. Cycles count rising clk edges after the origin.

=================== ========================== ================= ===================================
Sweep               Origin                     Resets            Command
=================== ========================== ================= ===================================
COMMAND copy        pclk edge that ends the    ``rst_n``,        COMMIT with SNAPSHOT, or REINIT
                    setup phase, and the setup ``presetn``, both with SNAPSHOT, alternating by cycle
                    phase before it
Own copy after      release of a first         ``rst_n``,        none
``rst_n``           ``rst_n``                  ``presetn``, both
COMMAND behind the  release of ``rst_n``, in   none              REINIT with SNAPSHOT, or COMMIT
own copy            pclk cycles                                  with SNAPSHOT, alternating by cycle
=================== ========================== ================= ===================================

Every reset lasts four cycles of the slower clock, the minimum of interface
5.1, and is asserted and released at least 400 ps from every edge of both
clocks, or 50 ps where the cycle is shorter. Each sweep runs one pclk cycle
past its span. A cycle whose window cannot hold a reset is repeated in up to
three more passes. The run prints the cycles that each kind hit and fails if
any cycle of the span was missed. After each reset the recovery checks of
section 2 are made, and each episode of the first sweep starts with a COMMIT
that must be accepted. The spans measured in both resets runs are given
below.

======================================== =========== ===========
Figure                                   8.695 ns    7.692 ns
======================================== =========== ===========
COMMAND wait cycles                      8 to 9      7 to 9
COMMAND copy completes, clk cycle        20 to 23    23 to 26
COMMAND copy span, clk cycles            -1 to 26    -1 to 28
Own copy's held write, clk cycle         31 to 37    34 to 41
Own copy span, clk cycles                0 to 39     0 to 44
COMMAND behind the copy, pclk cycles     0 to 18     0 to 17
======================================== =========== ===========

Cycle -1 stands for the setup phase. The held write completes two pclk edges
after the handshake has returned to idle, so the own copy's span errs long.
The sweeps of release 2.0, sized in clk cycles at 8.695 ns (26, 34 and 16
offsets), leave cycles 26 to 28 of the COMMAND copy, 34 to 44 of the own copy
and pclk cycles 16 and 17 of the command behind it untested at 7.692 ns.
Under this check they fail at both periods.

3.2 Release of a pending set
----------------------------

The commits run checks how a COMMIT meets the release of a pending set
(interface 4.4). The header that takes the set is called the flagged header.
Its release edge is the clk edge that loads it into E16, and the deciding
edge of a COMMIT is the third clk edge after the pclk edge that ends its
setup phase.

The bench tracks every beat through the input buffer, E1 to E16 and the
``vid_out`` buffer by the advance rule of *Sea-Clutter Decorrelator:
Specification*, section 4.2, from the transfers seen at the ports, and takes
the release edge from that record. The monitor records the pclk edge that
ends the setup phase of each COMMAND and counts the clk edges after it.

A stall that holds the flagged header in stage S is made by withholding the
history word of the cell S - 9 beats behind it, so the pipeline stops when
that cell reaches E9. The hold is armed after a COMMIT has been accepted in
an open sweep, acts only on a header accepted after that, and is lifted when
the awaited answer has been seen on the APB. From the first withheld word
until the pipeline next drains, the checks below replace the stall-free
checks of section 2.

============== ================================================================ ==============
Check          Rule                                                             Document
============== ================================================================ ==============
Tracked ports  ``vid_out_valid``, ``hist_out_valid``, ``hist_in_ready`` and     spec. 4.2, 4.4
               ``vid_in_ready`` equal the tracked buffers and interlock in
               every cycle
Order          each ``vid_out`` beat is the head of the tracked ``vid_out``     1.4
               buffer
Stall stage    the stall takes effect with the flagged header in the planned    spec. 4.2
               stage
Release rule   a COMMIT while a set is pending is rejected when the release     4.4
               edge is its deciding edge or a later one, accepted otherwise
One state      one model state remains after a COMMIT with no header accepted   4.4
               during its transfer
============== ================================================================ ==============

The run is made of the steps below.

=============== ============================================================ =====================
Step            Content                                                      Expected answers
=============== ============================================================ =====================
Back to back    24 sweeps of 160 cells, a COMMIT 24 cycles after each        COMMIT accepted,
                header, the next header held in E15 until the sweep's        STATUS pending,
                transfers are done, and in every third sweep from the        second COMMIT
                second a STATUS read and a second COMMIT                     rejected
Gap             a COMMIT in a 40-cycle gap of an open sweep, the next        accepted, pending
                header held in E15 until STATUS has been read
Release probes  8 offsets of the deciding edge from the release edge,        rejected at offsets
                -4 to +3, three times each                                   up to 0, accepted
                                                                             after
Held stages     a COMMIT with the flagged header held in E15, E16 and E17    rejected, accepted,
                                                                             accepted
=============== ============================================================ =====================

Each probe opens a sweep of 20 cells without last, commits a set for the
next header and writes another set. It takes the first pclk edge that lies
more than 1 ps from every clk edge as the end of the setup phase, and offers
the flagged header so that it transfers at the edge that puts the deciding
edge the planned number of edges after the release edge. Rather than taking
every pclk offset with the header delayed by 0, 1 and 2 clk cycles, each
probe computes the header's delay that puts the deciding edge on its planned
offset, so every offset is reached at any ratio of the clocks, and the three
rounds take three pclk phases for each offset. A sweep of 12 cells follows, which takes the
second set where it was accepted. A probe whose edges lie within 1 ps of
each other is counted as not probed, and the run fails unless every offset
from -4 to +3 was probed. The figures of the run at the two grades are given
below.

======= ===================== ================ ============ =====================
Grade   Probes per offset     Sweeps held in   Longest hold Tracked
                              E15
======= ===================== ================ ============ =====================
115 MHz 3 at each of -4 to +3 3 of 24          4 cycles     4,267 cycles,
                                                            3,719 beats
130 MHz 3 at each of -4 to +3 8 of 24          36 cycles    4,556 cycles,
                                                            3,719 beats
======= ===================== ================ ============ =====================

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
                                    COMMAND copy and of the own copy, measured at the run's
                                    clk period, odd and even commit counts, COMMITs
                                    rejected under ``rst_n``, recovery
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
R33  commits                        a COMMIT with the flagged header held in E15, E16 and
                                    E17, and the set of every sweep checked by the model
R34  commits                        the deciding edge at each offset from -4 to +3 of the
                                    release edge, at both grades
R36  commits                        the second COMMIT of a sweep rejected with the flagged
                                    header held in E15 until its answer
R37  commits, resets                the outcomes of a rejected, accepted and cut-short
                                    COMMIT kept by the model (section 1.2)
R39  resets                         resets placed over each copy's measured length, with
                                    the cycles that each kind hit printed and checked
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
design.json lists at 8.695 ns, and ``make bench-130`` runs them at 7.692 ns.
``make bench-sim`` runs them in the simulator. Each adds the kit's SRAM model
and a clock-gate cell model, and fails when any run fails. All twelve runs
take about 9 s in Verilator at either grade, of which the two resets runs
take 5 to 6 s (section 12), and the build about 20 s. The four passes took
8.6 to 11.0 s each, as the load of the machine changed. The runs must stay
under 40 s together, because sign-off repeats them for every mutant and in
gate-level simulation. Sign-off's gate-level simulation of the twelve runs on
the synthesized and the final netlists, from four start states each, took
149 s in the run of section 12. The project's own check ``make
check-bench-netlist`` runs the list on the final netlist at 7.692 ns in the
simulator, three runs at a time, in about 25 s.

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

Sign-off's mutant check with its default draw gives the figures below for
the release 2.1 bench, the same as for the release 2.0 bench on the same
RTL. Mutants that sign-off proved equivalent or set aside were replaced by
others of the draw.

========= ========== ========== ==============================================
Draw      Caught     Survivors  Replaced
========= ========== ========== ==============================================
all       29 of 30   30         1 proved equivalent, 2 and 7 set aside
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

In more detail, ``act_comb_rank`` is read only when E9 loads a valid beat
(the E9 value is the sorted byte that it selects), and byte 0 of
``hist_out_data`` and a cell's video come only from a cell beat that leaves
E9. After ``rst_n`` every valid bit is clear and ``vid_in_ready`` stays low
until the intake runs (interface 5.2). The intake leaves its fetch state only
on ``cfg_apply``, and the same edge loads ``act_comb_rank`` from the staging
set, which the own copy has just filled, because no set is pending after
``rst_n`` and ``fetch_req`` stays high until a copy with COMMIT is carried
out (specification 4.5, 5.2). The initialization then takes 512 cycles, so
the first beat reaches E9 at least 521 cycles after the reset value was
overwritten. Both resets together behave alike (interface 5.5), and
``presetn`` alone leaves the clk domain running. Only ``scan_en`` high, which
opens every clock gate, lets the register's value reach ``hist_out_data``
outside a valid beat, and scan shift lies outside the functional behaviour
that the runs check. A run with ``scan_en`` raised across an ``rst_n`` pulse
gave the same ``hist_out_data`` on the RTL and on the mutant, because the
sorted bytes were equal there, so no test was added.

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
run, and the monitor checks in every ``clk`` cycle of every run that
``scan_out`` is 0, as the AND with ``scan_en`` in front of each scan output
gives in mode func (*Sea-Clutter Decorrelator: Integration Notes*, section
6). The check runs on the RTL, in the sign-off command's runs on the
synthesized and final netlists, in ``make check-bench-netlist`` and on the
netlist of a metal-only change on a base of release 2.6 or later. A change
on an older base runs the bench of the base's own commit, which does not
check ``scan_out``. ``make scan-out-bad`` runs the short sweeps run on a copy
of the final netlist in which the ``scan_en`` input of one scan-out gate is
tied high, and the run must fail on this check. The check sees a lost or
rewired gate only where the last flop of its chain is not 0 in some cycle of
a run. On the release 2.6 compact layout chain 3 ends on bit 29 of the
framing error counter, which stays 0 in every run, so the loss of that gate
alone would pass the bench, and ``make compact-scan-out-bad`` ties gate 4
instead. The ``test_mode`` bypass of the reset synchronizers is left to the
scan shift check on the netlist, and its arm in ``scd_reset_sync`` is the
one branch of the RTL that the runs leave uncovered (228 of 229 covered in
the release 2.6 run).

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
release 1.4 the rule is in the RTL and the bench stands in ``tb/``. It was
held fixed through the release 1.4 and 2.0 work, so that its measures and
checks did not move with that work. Release 2.1 changed it (section 12), and
it is held fixed again for later work on speed, power or area.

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

At release 1.3, measured as in section 3, the framing run took about 1.8 s
in Verilator, and the twelve runs about 26 s together, against 20 s for the
release 1.2 bench. The bench also simulated about a quarter slower than the
release 1.2 bench in the runs that do not reach these parts. Release 2.1
found the cause: Verilator inlines the APB call at every call site, each
copy added a comparison with the completion count that was evaluated in
every scheduling pass, and the last-cell cases added 64 such sites to the
194 of the release 1.2 bench. The wait now resumes on a change of the count
instead, which took the short run from 2.88 to 0.67 billion instructions
(the release 1.2 bench with the same change: 0.70), and every run printed
the same lines before and after the change at both grades.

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
cycle by cycle are those of release 1.4, so the bench and its model were
held fixed for release 2.0, unchanged since release 1.3, as section 10
gives. Release 2.1 changed the bench so that it passes at both grades
(section 12).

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
routed netlist at each grade in turn, 115 MHz and 130 MHz (at release 2.0 at
130 MHz alone). It reads clk's period from the grade's constraints file and
passes it as ``+period_ns``, and it must fail on a grade that has no
constraints file. The run list on the final netlist (section 12) reads the
period the same way.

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
run list on RTL       130         ``make bench-130``, in CI and in make signoff
run list on netlist   130         ``make check-bench-netlist``, the own check on
                                  the final netlist
early sign-off        115 and 130 ``make ci-early``, both configurations on the
                                  placed layout
flow constraints      115 and 130 ``make ci-flow``, each mode with each grade file
                                  and the flow's constraints at 130 MHz
hand-off SDC          115 and 130 ``make handoff-check`` reads each mode's SDC of
                                  both grades on the routed netlist
endpoint classes      115 or 130  ``make endpoint-classes`` with ``GRADE=115`` or
                                  ``GRADE=130``
idle power            115 and 130 the own check reads clk's period from each
                                  grade file in turn
Liberty read-back     115         the models are written under the 115 MHz
                                  constraints
metal-only change     115         the change's configuration and own checks
scan and reset from X none        the own checks take no grade
===================== =========== ================================================

11.3 Limits
-----------

The sign-off command runs the run list at 115 MHz alone, and at 130 MHz
only the workload run, in the power check. At release 2.0 ``make bench-130``
ran all twelve runs with clk at 7.692 ns and the commits run failed on 8 of
its COMMIT answers. Section 12 gives the cause and the changes of release
2.1, after which all twelve pass at both grades. In timing the
crossings are bounded by one clk period at each grade.

12. Release 2.1: the bench at both grades
=========================================

At release 2.0 the commits run failed at 7.692 ns, because its second
COMMIT of a sweep came a fixed number of APB transfers after the first and
met the pending set after its release (*Run record: release 2.1 of scd, the
bench at both grades*, section 2). Release 2.1 changes the bench and its
model so that every run passes at both grades, and each expectation or
stimulus that depends on when a clk event falls against APB traffic is
derived from what the bench sees at the ports. The RTL is unchanged. No
check was removed or loosened, and the run list stays at the twelve runs of
section 3.

12.1 Changes
------------

The changes are listed below with the document that decides each.

=========================================== ===================================================== ==============
Change                                      Reason                                                Document
=========================================== ===================================================== ==============
commits run: the next header held in E15    the second COMMIT was rejected only where the sweep   4.4, spec. 4.2
until the sweep's transfers are answered    outlasted the APB transfers, not at 130 MHz
commits run: release probes and the held    the rule at each clk edge around the release (R34)    4.4, spec. 4.5
stages E15, E16 and E17 (section 3.2)       and under a stall (R33)
pipeline tracked from the ports during a    a deliberate stall voids the stall-free rules, so     spec. 4.2, 4.4
deliberate stall                            each cycle is checked against the tracked buffers
COMMAND wait cycles worked out over every   the fixed 8 to 10 failed at 7.692 ns where a clk      4.1, spec. 5.2
phase of the clocks at the run's period     edge follows the setup phase by less than 4 ps
resets runs: sweeps over each copy's        sweeps sized in clk cycles at 8.695 ns left the end   5.1, 4.4, 4.6
measured length, with a per-kind report     of the copy untested at 7.692 ns (R39)
model: a header during a COMMIT transfer    with an unchanged set the model kept the set          4.4
keeps both outcomes, also for an unchanged  pending after the header had taken it, and expected
set                                         a later COMMIT to be rejected
STATUS reads after an initialization wait   they waited 12 or 16 clk cycles for a lag that        4.6
3 pclk cycles                               is counted in pclk cycles
registers run: INIT_BUSY read 256 clk       it was read 2,500 ns after the release                5.2, 5.3
cycles after the release of a long
``rst_n``
registers and shadow runs: the sweep        a 400- or 300-cell sweep raced 21 register writes     4.4
stays open until the STATUS read or the
second COMMIT's answer
APB, header and cell waits resume on a      each call site added a comparison evaluated in every  none
change of their count                       scheduling pass (section 10.3)
=========================================== ===================================================== ==============

12.2 Places read for fixed timing
---------------------------------

Every run and the shared monitor were read for expectations or stimulus
that rest on a fixed number of pclk transfers or on clk cycles sized at one
grade. The places left as they are, with the reason, are listed below.

============================================ ==============================================================
Place                                        Reason it holds at any ratio, or its limit
============================================ ==============================================================
a COMMAND cut by ``rst_n`` within 4 clk      the clk side cannot answer before the sixth clk edge, and the
periods must end with an error; a copy cut   carry needs the request at the fourth, so both bounds are in
by ``presetn`` within 3 is discarded         clk periods
zero-bit commands, the 4-pclk window in      pclk-side effects only, as the clk reset asserts
``rst_n``, completion within 8 pclk cycles   asynchronously
of ``rst_n``
windows of 4 and 6 pclk cycles in the        the lag of three pclk cycles and the refill of six of
STATUS expectation                           interface 4.6, counted from events the bench sees; the 6 also
                                             covers the reset synchronizer's 3 clk edges for clk periods up
                                             to about 23 ns
INIT_BUSY during a REINIT                    margins of 40 clk cycles against a lag of 3 pclk cycles, inside
                                             an initialization of 512 cycles
FETCH_SLACK (400 clk cycles)                 no bound is documented; the copy takes at most about 17 pclk
                                             cycles, 45 clk cycles at 7.692 ns
REINIT_SLACK, the REINIT settling of 40      the clk side's decision and drain, counted in clk cycles alone
cycles and the 20-cycle low run
recovery within 1,000 cycles, the APB wait   each within one clock domain
limit, read data and write completion
workload, stalls, short and half             no expectation ties APB traffic to clk events
shadow, COMMIT with no video                 the set is applied before the COMMAND completes
shadow, LATENCY + 8 after the flagged        clk cycles alone (the release is 16 cycles after the header)
header
reinit                                       150 cycles into an initialization of 512; the other steps
                                             are ordered by beat sequence
framing, COMMIT in a 300-cycle gap           the sweep stays open with about ten times the time needed
commits, 20 clk cycles after the drain       a clk count for the status lag of 3 pclk cycles, met at both
before STATUS reads no set pending           grades and for clk periods down to about 3 ns
the set's hand-over in the bench             the bench hands a set to the first header after the COMMAND
                                             completes, and a header accepted between the clk side's
                                             answer and the completion takes it earlier in the block, so
                                             the bench keeps a set outstanding longer than the block,
                                             which only leaves out STATUS checks
a rejected COMMIT moves the header count     a STATUS read in an open sweep after a rejected COMMIT could
that the STATUS expectation starts from      expect COMMIT_PENDING after the set's release; no run reaches
                                             the case at either grade
============================================ ==============================================================

12.3 Runs at both grades
------------------------

The twelve runs before and after the change are given below, as the median
wall time in ms of passes made one run at a time in Verilator on a machine
that ran other jobs. The figures before are three passes of the release
2.0 bench, those after four passes of the release 2.1 bench.

======================== ========== ========== ========== ==========
Run                      8.695 ns,  8.695 ns,  7.692 ns,  7.692 ns,
                         2.0        2.1        2.0        2.1
======================== ========== ========== ========== ==========
``+test=workload``       685        220        678        158
``+test=stalls +seed=1`` 1,987      700        1,807      493
``+test=stalls +seed=2`` 2,308      534        1,796      574
``+test=commits``        248        172        150 fail   202
``+test=shadow``         437        171        500        202
``+test=resets +seed=1`` 8,917      2,491      9,354      2,842
``+test=resets +seed=2`` 8,838      2,591      9,441      3,376
``+test=reinit``         1,310      332        1,248      302
``+test=short``          625        254        582        184
``+test=half``           479        266        473        184
``+test=framing``        1,916      777        1,930      500
``+test=registers``      384        134        345        80
total                    28,134     8,642      28,304     9,097
======================== ========== ========== ========== ==========

Every run of the release 2.1 bench passed in every pass at both grades. On
the final netlist of release 2.0, ``make check-bench-netlist`` passed all
twelve runs at 7.692 ns, and sign-off's gate-level simulation passed all
twelve at 8.695 ns on the synthesized and the final netlist from four start
states each. ``make commit-trace`` on the release 2.1 bench traced 87 COMMITs
at each grade and found every answer by the rule of interface 4.4.

12.4 Coverage and mutants
-------------------------

Sign-off's coverage and mutant checks on the RTL of release 2.0 give the
figures below for the two benches.

============================== =================== ===================
Figure                         Release 2.0 bench   Release 2.1 bench
============================== =================== ===================
Lines                          100% (689 of 689)   100% (689 of 689)
Branches                       99.55% (223 of 224) 99.55% (223 of 224)
Mutants, all                   29 of 30            29 of 30
Mutants, control               20 of 20            20 of 20
RTL simulation in the check    24.2 s              9.1 s
============================== =================== ===================

The branch not reached is the test bypass of the reset synchronizer, as
before, and the survivor is mutant 30 of section 8 in both.

12.5 Limits
-----------

The plan asked for each pclk offset with the flagged header delayed by 0, 1
and 2 clk cycles. The probes compute the delay instead (section 3.2), which
reaches every offset at any ratio. Beyond the two grades, all twelve runs
also passed with clk at 3.0, 4.0, 5.0, 6.1, 10.0, 12.5 and 20.0 ns, once
each. The checks against the tracked pipeline are made only during a
deliberate stall. Two places of section 12.2 are listed with their limit rather than
changed. A COMMAND waits 7 pclk cycles at 7.692 ns only where a clk edge
follows the setup phase by less than 4 ps, and the bench accepts it because
its bound follows the handshake at every phase.

13. Release 2.2: the derivative scd-w16
=======================================

The derivative scd-w16 has scd's ports and function, and every output must
be cycle-identical to scd's (*Sea-Clutter Decorrelator: Specification*,
section 12). The bench and model of release 2.1 are held fixed for it. Two
benches judge it: the held bench through a wrapper, and a side-by-side run
against scd.

13.1 Held bench
---------------

The bench instantiates ``scd_top``. The derivative's bench file list
(``designs/scd_w16.json``) adds ``tests/w16/scd_top_wrapper.sv``, a module
named ``scd_top`` with scd's ports that holds only ``scd_w16_top``, as
``dut``, with no logic and no parameter. The sign-off command runs the
twelve runs on the derivative's RTL and synthesized netlist at 8.695 ns,
with coverage and mutants, and the own checks run them on its final
netlist (``make w16-check-bench-netlist``). Nothing in ``tb/`` changed.

13.2 Side by side
-----------------

``make side-by-side`` runs ``tests/w16/side_by_side_tb.sv`` in the
simulator, four seeds by default. It drives ``scd_top`` and ``scd_w16_top``
from one seeded stimulus and compares every output port of the two,
four-state, before every clk edge and every pclk edge, through:

* the initialization after each reset, and REINITs, some with
  ``vid_out_ready`` held low through the initialization;
* gaps on ``vid_in_valid`` and ``hist_in_valid``, and ``hist_out_ready`` and
  ``vid_out_ready`` low;
* ``rst_n`` alone and ``presetn`` alone at random points of the traffic,
  some within an APB transfer;
* COMMITs of random configurations (ranks, weights, rates, shift and
  threshold), accepted and refused;
* headers of all four carriers, short sweeps, long sweeps and sweeps over
  1,024 cells.

It counts each kind of event and fails if a planned kind never happened. A
seed compares about 285,000 to 295,000 cycles (about 200,000 clk and 87,000
pclk edges), with 96,000 to 100,000 input beats, 265 to 349 COMMITs, 20 to 25
REINITs of which 12 with the output held, and 27 to 32 resets of each
domain alone. ``make side-by-side-bad`` runs seed 1 with bit 0 of one
header's ``vid_in_data`` inverted on the derivative's input alone, after the
initialization, and passes only if the run fails with a MISMATCH line; it
fails on ``vid_out_data`` 18 cycles after the header. Both run in CI and in
``make signoff``.

13.3 Coverage and mutants
-------------------------

Sign-off's coverage and mutant checks on the derivative's RTL (run P4 of
*Run record: release 2.2, the derivative scd-w16*) give the figures below,
beside scd's of release 2.1.

============================== =================== ===================
Figure                         scd (release 2.1)   scd-w16
============================== =================== ===================
Lines                          100% (689 of 689)   100% (692 of 692)
Branches                       99.55% (223 of 224) 99.57% (229 of 230)
Mutants, all                   29 of 30            30 of 30
Mutants, control               20 of 20            20 of 20
============================== =================== ===================

The branch not reached is the test bypass of the reset synchronizer in both.
The mutants are a sample of 30 drawn from each design's RTL, and the
derivative's sample did not include mutant 30 of scd's (section 8), so the
argument of section 8 stands for it too.

13.4 Limits
-----------

The side-by-side run has no metastability and no delays, so it compares the
two designs' cycle behaviour and not their timing, which sign-off judges.
Both designs see the same clocks, so it says nothing about a ratio of clk
to pclk other than the run's. The held bench reaches the derivative only
through its ports, as it does scd.

14. Release 2.3: the compact level scd-compact
==============================================

The compact level scd-compact has scd's RTL and top module, so the bench,
model and their runs are scd's, held fixed (*Sea-Clutter Decorrelator:
Specification*, section 13). Only the layout differs, so what this section
adds judges the layout.

14.1 Bench
----------

The sign-off command runs the twelve runs on the compact level's RTL and
synthesized netlist at 8.695 ns, with coverage and mutants, and ``make
compact-check-bench-netlist`` runs them on its final netlist. The bench
instantiates ``scd_top`` directly. Coverage and mutants on the compact
level's sign-off (run P2 of *Run record: release 2.3, scd in the compact
outline*) are scd's, since the RTL is the same: lines 100% (689 of 689),
branches 99.55% (223 of 224), mutants 29 of 30 of all and 20 of 20 of
control. The survivor is mutant 30 of section 8.

14.2 Layout checks
------------------

Each check below runs on the compact level's own layout and must also fail
on the bad input given.

=============================== ================================== ==================================
Check                           Command                            Bad input, which must fail
=============================== ================================== ==================================
Utilization, outline, pins,     ``make compact-ci-floorplan``      the floorplan judged at 53%, a die
macros, chains, layers                                             30 um too tall, a turned macro
Port cells within 25 um         ``make compact-ci-floorplan``      a diode or buffer 200 um away
Spare clusters                  ``make compact-ci-floorplan``      cluster c001 taken out
Same-edge hold in capture,      ``make compact-domain-hold``       ``make compact-domain-hold-bad``,
0.128 ns at slow and fast                                          a least margin of 1 ns
Clock pin loads, 20 fF          ``make compact-pin-cap``           ``make compact-pin-cap-bad``, 5 fF
Metal-only base                 ``make LEVEL=scd-compact eco-base  ``make LEVEL=scd-compact
                                BASE=2.3-compact``                 eco-checksum-bad``, one cell moved
Region densities within their   ``make compact-region-report``     ``make compact-region-report-bad``,
limits                                                             every limit at 10%
=============================== ================================== ==================================

The floorplan check reads each level's own utilization, so scd's and
scd-w16's floorplans must fail it at 60%, and the compact level's at 53%.
``make domain-hold`` and ``make domain-hold-bad`` judge scd's and
scd-w16's layouts the same way, and ``make signoff`` runs all of them.

15. Release 2.4: the compact level at 130 MHz
=============================================

Release 2.4 signs the compact layout off at 115 MHz (scd-compact) and at
130 MHz (scd-compact-130) from one build, with scd's RTL, so the bench,
model and runs are scd's, held fixed (*Sea-Clutter Decorrelator:
Specification*, section 13). The sign-off command runs the twelve runs on
the RTL and the synthesized netlist at 8.695 ns in both configurations, and
``make compact-own-checks`` runs them on the final netlist at 7.692 ns, the
faster grade of the level. Section 14's layout checks run on the new layout
unchanged. The checks below are added, each with the bad input that must
fail.

=============================== ======================================== ============================================
Check                           Command                                  Bad input, which must fail
=============================== ======================================== ============================================
Idle ratio at both grades       ``make compact-own-checks``, at most 15% ``make compact-own-checks-bad``
Run list at 7.692 ns            ``make compact-own-checks``, on the      ``make compact-check-bench-netlist-bad``,
                                final netlist                            release 2.0's bench
Reads, leads, port inputs       ``make compact-endpoint-classes          ``make compact-sram-inputs-bad``, inputs
                                GRADE=130``, each SRAM's read with its   that no path reaches
                                lead and its port-A and port-B inputs
Read clock gates                ``make compact-read-clock``, each gate's ``make compact-read-clock-bad``, a least
                                branch, its macros' leads and the worst  lead of 3 ns
                                setup from its registers
Unit places of the layout       ``make compact-unit-places``             ``make compact-unit-places-bad``, a group
                                                                         that no cell fits
Metal-only bases                ``make LEVEL=scd-compact eco-base        ``make LEVEL=scd-compact eco-checksum-bad``
                                BASE=2.3-compact`` and                   with each base, one cell moved
                                ``BASE=2.4-compact``
Metal-only change               ``make eco-signoff BASE=2.0`` and        a base with no grades, or a grade without a
                                ``eco-own-checks BASE=2.0``, at each     configuration, stops make
                                grade of the base
=============================== ======================================== ============================================

The test change ``tests/cases/eco_spare_buffer.tcl`` joins one spare buffer
into a map read leg of base 2.0 and keeps the function, so that the judging
of a metal-only change at both grades can be shown without an RTL patch.


16. Release 2.5: the derivative at 130 MHz
==========================================

Release 2.5 signs the derivative's layout off at 115 MHz (scd-w16) and at
130 MHz (scd-w16-130) from one build. The RTL, bench and model are those of
release 2.2, held fixed (*Sea-Clutter Decorrelator: Specification*,
section 12). The sign-off command runs the twelve runs on the RTL and the
synthesized netlist at 8.695 ns in both configurations, and ``make
w16-own-checks`` runs them on the final netlist at 7.692 ns, the faster
grade of the level. The side-by-side run against scd is unchanged, since the
RTL is. The checks below are added, each with the bad input that must fail.

=============================== ======================================== ============================================
Check                           Command                                  Bad input, which must fail
=============================== ======================================== ============================================
Idle ratio at both grades       ``make w16-own-checks``, at most 15%     ``make w16-own-checks-bad``
Run list at 7.692 ns            ``make w16-own-checks``, on the final    ``make w16-check-bench-netlist-bad``,
                                netlist                                  release 2.0's bench
Reads, leads, port inputs       ``make w16-endpoint-classes GRADE=130``, ``make w16-sram-inputs-bad``, inputs that no
                                each SRAM's read with its lead and its   path reaches
                                port-A and port-B inputs
Read clock gates                ``make w16-read-clock``, each gate's     ``make w16-read-clock-bad``, a least lead of
                                branch, its macros' leads and the worst  3 ns
                                setup from its registers
Reset tree                      ``make w16-reset-tree``, cells, fan-out, ``make w16-reset-tree-bad``, a source that
                                depth, recovery and removal at the slow  names no register
                                and the fast corner
Gap densities                   ``make w16-gap-density``, each macro-row ``make w16-gap-density-bad``, 1,000 cells
                                gap against its limit                    moved into a gap
Initialization windows          ``make w16-init-window``, each grade's   ``make w16-init-window-bad``, the 115 MHz
                                drop window inside its own run's         window on the 7.692 ns run
                                initialization
Build grade                     ``make build-grade`` on the derivative   ``make build-grade-bad`` on each, the
                                and compact builds, the final DEF        other grade let into the stages of a copy
                                unchanged by a report's GRADE
Idle split                      ``make w16-idle-groups``, the idle ratio ``make w16-idle-groups-bad``, a class left
                                by group and cell class                  out, another grade, a short scope and
                                                                         another layout
=============================== ======================================== ============================================

The metal-only checks of every level are listed in section 17.

17. Metal-only changes on every level
=====================================

A metal-only change is made and judged with its base's level: its design
description, top, macro, limits, feed points and configuration at each
grade at which the base is sold (*Sea-Clutter Decorrelator:
Specification*, section 11.3). The test change
``tests/cases/eco_spare_buffer.tcl`` joins the spare buffer of the nearest
complete cluster into the read leg of bit 0 of the level's first map macro
(``tests/cases/eco_read_legs.tcl``: u_map_c0_b0 through the bank
multiplexer in scd and scd-compact, u_map_c0_mean straight to its read
register in scd-w16) and keeps the function, so it needs no RTL patch. The
checks are listed below, with L the level and B the base.

=============================== ============================================ ========================================
Check                           Command                                      Bad input, which must fail
=============================== ============================================ ========================================
Base of the change              ``make LEVEL=L eco-base BASE=B`` for every   ``make LEVEL=L eco-checksum-bad
                                base of eco/bases.tcl, its SHA-256 and its   BASE=B``, one cell moved
                                database's DEF
Base built at its own grade     ``make LEVEL=scd-compact base-build-grade    ``eco-checksum-bad`` with the same base
                                BASE=2.3-compact``, a stale stage rebuilt
                                with GRADE=115 in the environment
Stops of the test change        the test change on every base of the level,  ``make LEVEL=L eco-case-bad BASE=B``,
                                its read leg found by the level's top        nine damaged copies of the base and an
                                                                             edit that moves a cell, each with its
                                                                             own line
Sign-off of the change          ``make LEVEL=L eco-signoff BASE=B            a base with no grades, or a grade
                                ECO_EDIT=...``, the level's configuration at without a configuration, stops make
                                each grade of the base
Own checks of the change        ``make LEVEL=L eco-own-checks BASE=B         the own checks' bad inputs (section 16)
                                ECO_EDIT=...``, scan, reset, the idle ratio
                                at each grade and the run list at each grade
=============================== ============================================ ========================================

18. Release 2.6: one INIT_DEV for every initialization
======================================================

Release 2.6 mends the map engine's initialization (*Sea-Clutter
Decorrelator: Specification*, section 4.5), so the bench is open for this
release and is held fixed again as it stands after it. The model, the cell
models and the pending list stay held fixed. The reinit run gains the read-back
of every map word after four kinds of REINIT (section 3), and the monitor
checks ``scan_out`` in every cycle again (section 9). The checks below are
added, each with the input that must fail.

=============================== ======================================== ============================================
Check                           Command                                  Bad input, which must fail
=============================== ======================================== ============================================
One INIT_DEV in every map word  the reinit run, in ``make                the reinit run on the map engine of
                                bench-verilator``, ``bench-130`` and the release 2.5 (commit 2a140e4): the header
                                sign-off command's runs                  that enters E5 one edge after the start
                                                                         fails
``scan_out`` low in mode func   every run, on the RTL and on the         ``make scan-out-bad`` at each level, one
                                netlists                                 scan-out gate's ``scan_en`` input tied
                                                                         high
=============================== ======================================== ============================================

The coverage and mutant figures of the release run are given in *Run
record: release 2.6, one INIT_DEV for every initialization*, section 8.
