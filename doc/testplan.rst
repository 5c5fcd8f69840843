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
is taken from ``+period_ns`` (default 8.695 ns) and pclk runs at 20 ns. A run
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
Decorrelator: Design Review* that each covers. Times are for one run in
Verilator, as sign-off's bench check measured them.

======================== ========================================================== ========== ============= ========
Run                      Content                                                    Findings   Interface     Time (s)
======================== ========================================================== ========== ============= ========
``+test=workload``       two rounds of full sweeps over the four carriers back to   S3         1.4 to 1.6,   0.5
                         back, then 2,000 idle cycles and a SNAPSHOT                           4.5
``+test=stalls +seed=1`` 70 random sweeps of 0 to 1,040 cells with stray cells and  S3         1.2 to 1.6,   1.3
                         cut sweeps, random stalls on all four streams, random                 4, 5.3
                         commits, writes, STATUS reads, SNAPSHOTs and two REINITs
``+test=stalls +seed=2`` the same with another seed                                 S3         as above      1.0
``+test=commits``        24 back-to-back sweeps of 160 cells with every field       R1, S4, S5 4.4, 4.5      0.1
                         changed at each header, a second COMMIT rejected while
                         pending, a COMMIT in a 40-cycle gap of an open sweep
``+test=shadow``         writes to every shadow register right after each COMMIT,   R2, S2     4.4           0.3
                         COMMITs with no video, a header at each of 48 phases of a
                         COMMIT, a second COMMIT rejected while pending
``+test=resets +seed=1`` ``rst_n``, ``presetn`` and both for 80 ns in mid-traffic   R3, S1, S2 4.1, 4.4 to   6.4
                         from random states, after odd and even commit counts, with            4.6, 5
                         an APB access and a beat offered in the first cycle after
                         each; the three reset sweeps of section 3.1; a COMMIT
                         rejected under ``rst_n``
``+test=resets +seed=2`` the same with another seed, the COMMIT and the REINIT of   R3, S1, S2 as above      6.4
                         the sweeps on the other offsets
``+test=reinit``         REINIT during the last cells of a full sweep, with and     R4, S6     5.3           1.3
                         without ``vid_out`` held, then each carrier's next full
                         sweep from initial values; REINIT at 12 offsets from the
                         start of a sweep; REINIT with cells 0 to 7 held in E2 to
                         E9 for 600 cycles by a withheld history word, and with a
                         header and a cell waiting in the input buffer behind a
                         held ``vid_out``
``+test=short``          sweeps of 0 to 8 cells back to back in every order of      R5         2.2, 2.3      0.3
                         carrier and length (1,297 sweeps), and the example of
                         interface 2.3
``+test=half``           back-to-back sweeps of 512 to 520 cells, on one carrier    R6         1.6           0.3
                         and on changing carriers
``+test=framing``        cells before any header, sweeps of 1,024, 1,027 and 1,030  S4, S5     1.3, 4.4      0.2
                         cells, headers in open sweeps, a COMMIT in a gap of an
                         open sweep, a rank change with the flagged header directly
                         after the last cell
``+test=registers``      register map, masks and errors, every COMMAND combination, R3         4, 5.4, 5.5   0.3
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
twelve runs take about 16 s in Verilator, of which the two resets runs take
13 s, and the build about 20 s. In sign-off's gate-level simulation each
resets run takes about 75 s. The runs must stay under 40 s together,
because sign-off repeats them for every mutant and in gate-level simulation.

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
