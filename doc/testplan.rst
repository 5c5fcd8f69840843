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

Where the documents leave an order free, the scoreboard keeps one model state
for each outcome they allow, and drops a state as soon as an output disagrees
with it. A run fails when no state is left. The cases are listed below.

================================================ ============== ==========================================
Case                                             Document       Outcomes kept
================================================ ============== ==========================================
header accepted while a COMMIT is in progress    interface 4.4  old set or new set, for the whole sweep
COMMIT cut off by ``presetn``                    interface 5.4  set discarded or kept
copy after ``rst_n`` racing an APB write         interface 5.2  shadow values before or after the write
INIT_DEV of a re-initialization                  interface 5.3  set in use, set pending, or the set of a
                                                                header that had not reached E5
beat accepted while a REINIT is in progress      interface 5.3  placed by the initialization's 512 or more
                                                                cycles of ``vid_in_ready`` low
================================================ ============== ==========================================

A REINIT that has completed on APB must be followed by the initialization
before any further beat is accepted.

1.3 Selection and results
-------------------------

A run is selected by ``+test=NAME`` and ``+seed=N`` (default 1). The clk period
is taken from ``+period_ns`` (default 8.695 ns) and pclk runs at 20 ns. A run
ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and
``$error`` after the first eight mismatches or at the end. A watchdog fails a
run after 3 ms of simulated time, after 20,000 cycles without an output beat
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
Initialization   512 or more cycles of ``vid_in_ready`` low, at most 560 after a  5.3
                 REINIT without stalls
Registers        reset values, field masks, ``apb_paddr[1:0]`` ignored,           4.1, 4.2
                 completion in the first access cycle
Read data        in every pclk cycle, ``apb_prdata`` holds the data of the last   4.1
                 completed read, changes only in the completing cycle of a read,
                 and is 0 from ``presetn`` until the next read completes
Errors           ``apb_pslverr`` on unmapped addresses and writes to read-only    4.1, 4.4
                 registers, with nothing changed
Commands         a COMMIT rejected while a set is pending in an open sweep,       4.1, 4.4
                 accepted when none can be, rejected in the first access cycle
                 while ``rst_n`` is held, completed within 8 pclk cycles of
                 ``rst_n`` falling during it, ``apb_pready`` low for 8 to 10
                 cycles otherwise
Counters         SWEEPS, FRAME_ERRORS and DETECTIONS within the counts seen at    4.5
                 the start and end of the SNAPSHOT, exact when idle, 0 after
                 either reset
Status           each STATUS bit where its value is settled at both ends of the   4.6
                 read, three pclk cycles of lag allowed
================ ================================================================ =========

3. Runs
=======

The runs are listed below with the design review findings of *Sea-Clutter
Decorrelator: Design Review* that each covers. Findings R7 to R10 concern
timing, size and pins, and no run covers them. Times are for one run in
Verilator.

======================== ========================================================== ========== ============= ========
Run                      Content                                                    Findings   Interface     Time (s)
======================== ========================================================== ========== ============= ========
``+test=workload``       two rounds of full sweeps over the four carriers back to   S3         1.4 to 1.6,   0.5
                         back, then 2,000 idle cycles and a SNAPSHOT                           4.5
``+test=stalls +seed=1`` 70 random sweeps of 0 to 1,040 cells with stray cells and  S3         1.2 to 1.6,   1.3
                         cut sweeps, random stalls on all four streams, random                 4, 5.3
                         commits, writes, STATUS reads, SNAPSHOTs and two REINITs
``+test=stalls +seed=2`` the same with another seed                                 S3         as above      1.5
``+test=commits``        24 back-to-back sweeps of 160 cells with every field       R1, S4, S5 4.4, 4.5      0.3
                         changed at each header, a second COMMIT rejected while
                         pending, a COMMIT in a 40-cycle gap of an open sweep
``+test=shadow``         writes to every shadow register right after each COMMIT,   R2, S2     4.4           0.4
                         COMMITs with no video, a header at each of 48 phases of a
                         COMMIT, a second COMMIT rejected while pending
``+test=resets +seed=1`` ``rst_n``, ``presetn`` and both for 80 ns in mid-traffic   R3, S1, S2 5             1.1
                         from random states, after odd and even commit counts, with
                         an APB access and a beat offered in the first cycle after
                         each; ``presetn`` at 16 phases and ``rst_n`` at 8 phases
                         of a COMMIT; a COMMIT rejected under ``rst_n``
``+test=resets +seed=2`` the same with another seed                                 R3, S1, S2 5             0.9
``+test=reinit``         REINIT during the last cells of a full sweep, with and     R4, S6     5.3           1.1
                         without ``vid_out`` held, then each carrier's next full
                         sweep from initial values, and REINIT at 12 offsets from
                         the start of a sweep
``+test=short``          sweeps of 0 to 8 cells back to back in every order of      R5         2.2, 2.3      0.5
                         carrier and length (1,297 sweeps), and the example of
                         interface 2.3
``+test=half``           back-to-back sweeps of 512 to 520 cells, on one carrier    R6         1.6           0.8
                         and on changing carriers
``+test=framing``        cells before any header, sweeps of 1,024, 1,027 and 1,030  S4, S5     1.3, 4.4      0.2
                         cells, headers in open sweeps, a COMMIT in a gap of an
                         open sweep, a rank change with the flagged header directly
                         after the last cell
``+test=registers``      register map, masks and errors, every COMMAND combination, R3         4, 5.4, 5.5   0.4
                         counters, STATUS bits, ``presetn`` alone, a long ``rst_n``
                         with rejected commands
======================== ========================================================== ========== ============= ========

The macro port collision assertion of the SRAM wrapper is active in every run,
which covers R6 beyond ``half``.

4. Figures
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

5. Running
==========

``make bench-verilator`` builds the bench in Verilator and runs every run that
design.json lists. ``make bench-sim`` runs them in the simulator. Both add the
kit's SRAM model and a clock-gate cell model, and fail when any run fails. All
twelve runs take about 10 s in Verilator, and the build about 20 s.

6. Sensitivity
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
=============================================== ==========================================

7. Limits
=========

Scan shift is not exercised. ``scan_en`` and ``test_mode`` stay low in every
run, and ``scan_out`` is not checked, because after layout the scan chains
drive it in every mode and the gate-level runs on the final netlist must pass.
The ``test_mode`` bypass of the reset synchronizers is left to the scan shift
check on the netlist. Latency,
ready and history timing are checked exactly only without stalls. With stalls
only their bounds are checked. STATUS.SHADOW_STALE is checked only where
writes since the last COMMIT cannot matter, because the documents name
``presetn`` alone as what sets it.
