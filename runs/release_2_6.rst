.. ============================================================================
.. release_2_6.rst : release 2.6, one INIT_DEV for every initialization
.. ============================================================================

==============================================================
Run record: release 2.6, one INIT_DEV for every initialization
==============================================================

1. Release
==========

Release 2.6 mends the map engine so that an initialization writes the
INIT_DEV in use when it starts into every map word, restores the
testbench's check that ``scan_out`` is 0 in mode func, and states eight
places of the port behaviour that the documents had left open or stated
wrongly. The RTL change moves the layouts of every level, so scd,
scd-compact and scd-w16 are laid out again from the mended RTL with the
flow, settings and constraints of release 2.5, unchanged, and signed off at
both grades. Latency, throughput and every other output are
cycle-identical to release 2.5 but for the map words of such an
initialization, and scd-w16 stays cycle-identical to scd.

2. The fault
============

An initialization is specified to write mean 0 and deviation INIT_DEV into
every map word with the configuration in use when it starts (*Sea-Clutter
Decorrelator: Ports and Registers*, section 5.3). The map engine built its
initialization word from the active INIT_DEV register in each of the 512
cycles, and that register loads when a flagged header enters E5
(*Sea-Clutter Decorrelator: Specification*, section 4.5). The pipeline keeps
advancing during an initialization, because the outputs drain, and the
intake starts the initialization once no cell beat is in flight, so a
header accepted just before ``vid_in_ready`` falls can still stand in E1 to
E4. When it carries a committed set and enters E5 after the first
initialization cycle, the words written from then on take the new INIT_DEV
and the earlier ones the old. The usual sequence of software (write
INIT_DEV, COMMIT, REINIT) meets this whenever the radar's next header lands
in the few cycles before the REINIT takes hold.

The initialization reads no other value that can change while it runs: the
address is its own counter, the mean is 0 and the combiner history word is a
constant.

3. The mend
===========

The map engine now writes a copy of INIT_DEV (commit beee4c1). The copy
loads with the active register at every configuration load outside an
initialization and holds while one runs, and it loads once more at the edge
after an initialization ends, so that a set loaded during it reaches the
next one. A header that enters E5 at the edge at which the initialization
starts still loads the copy, as the old register gave every word in that
case. The copy is 16 registers behind a clock gate of their own and one
register of the initialization state, so the netlist grows by 27 logic
cells (22,062 to 22,089).

4. Testbench
============

The reinit run gains four steps (commit de8761f). In the first, the maps are
initialized at INIT_DEV 0x0100, a sweep of carrier 0 is left open, a set
with INIT_DEV 0x0003 is committed and a REINIT follows. The open sweep's last
cell and a header of carrier 1, which takes the commit flag, are placed by
clk edge against the REINIT's deciding edge D, so that the header enters E5
from one edge before to four edges after the initialization's first edge S.
The edges are worked out from the setup phase of the APB transfer and from
the edges that a REINIT with no traffic leaves ``vid_in_ready`` high, and
the run checks each planned edge against the edge seen, so the positions
hold at both grades. After each of the nine positions all 4,096 map words
are read back through the combined value on ``hist_out``, carrier by
carrier, and the bench's own check compares each with what one INIT_DEV in
every word gives. The other three steps read every word back after a second
REINIT with no COMMIT between, after a REINIT with a set pending and no
header, and after a set applied at once. The held model keeps a
pending set's INIT_DEV and a header's for every initialization, so it
cannot tell which one an initialization must write, and the read-back is
the check of that.

The reinit run was built on the map engine of commit 2a140e4, with the rest
of the RTL as mended (``make bench-verilator BENCH_RTL=... BENCH_RUNS=+test=reinit``
with that file in place of ``rtl/scd_map_engine.sv``). It passes the
positions up to E5 at S+0 and fails at the first after the start:

::

  reinit: header at D+3, last cell at D-3, E5 at S+0, INIT_DEV 0003 expected
  reinit: header at D+4, last cell at D-3, E5 at S+1, INIT_DEV 0100 expected
  [454987.6 ns] MISMATCH reinit: hist_out word 36944: expected 00000000000000000000000000008693, seen 000000000000000000000000000086ff
  [454987.6 ns] MISMATCH reinit: carrier 2 cell 1 read back 255, INIT_DEV 0100 in every map word gives 147
  BENCH FAIL

The first line of the two MISMATCH lines is the scoreboard's, which finds
no model state that explains a map with two INIT_DEV values, and the second
is the read-back's. On the mended RTL the run passes at 8.695 ns and at
7.692 ns, with every position reached:

::

  reinit: positions by the edge of E5 against the start S of the initialization: S-1:1 S+0:2 S+1:1 S+2:2 S+3:2 S+4:1

In R1's run of the list at 7.692 ns (``make bench-130``, Verilator) the
reinit run took 2.0 s and the twelve runs 12.3 s together. The test plan's
table of runs gives 0.3 s for the reinit run of the release 2.1 bench at
8.695 ns (*Sea-Clutter Decorrelator: Test Plan*, section 3).

The check that ``scan_out`` is 0 in every cycle of every run is back in the
monitor, as commit 368b4c2 had removed it. Since commit 9051eac the flow puts
an AND with ``scan_en`` in front of every scan output, so the routed netlist
drives 0 there in mode func. ``make scan-out-bad`` ties the ``scan_en``
input of one scan-out gate high in a copy of the final netlist and runs the
short sweeps run on it, which must fail on this check:

::

  scan_out_bad: scan_out_gate_3 pin B tied high in place of net12184
  BENCH_NETLIST test-short               FAIL    1.1 s  exit 1, see build/own/scan_out_bad/bench/test-short.log
  [3.8 ns] MISMATCH short: scan_out 00X in functional mode
  scan-out-bad: the open scan-out gate fails the bench, as it must

On the compact layout gate 3's chain ends on bit 29 of the framing error
counter, which stays 0 in every run, and the same copy with gate 3 passed
the short sweeps run. ``make compact-scan-out-bad`` ties gate 4, and the
weakness is listed in the test plan, section 9.

5. Layouts
==========

The three levels were laid out again from commit beee4c1's RTL with the
flow, settings and constraints of release 2.5, which the RTL change leaves
unchanged (``make final gds`` at each level, then ``signoff run CONFIG
--record`` at the six configurations, commit 6add432). The dies and signal
pins of all three levels are those of release 2.5, and so are the cores and
grids of scd and scd-w16: the DEF's PINS and SPECIALNETS sections of scd
are byte for byte those of release 2.0's layout, and those of scd-w16 those
of release 2.5's (base builds of commit 2a140e4 in the main checkout). The compact level sizes its core from the netlist at 60%, so
its core is one site pair wider than in release 2.4 (2,201.76 against
2,200.80 um) on the same die, and its macros, regions and TopMetal1 supply
straps moved 0.48 um west; its signal pins are those of release 2.4. The
table below compares the sign-off figures with those recorded for release 2.5 at each
configuration (``runs/signoff.csv`` before and after).

=============== ========= ========== ======== ========= ============ ======== ==========
Configuration   Release   Setup (ns) Hold     Cell area Power (mW)   Wire (m) Cells
                                     (ns)     (um2)                           (synth.)
=============== ========= ========== ======== ========= ============ ======== ==========
scd             2.5       +1.515     +0.053   602,305   47.18        2.577    23,278
scd             2.6       +1.485     +0.047   610,212   47.91        2.561    23,341
scd-130         2.5       +0.512     +0.053   602,305   53.16        2.577    23,278
scd-130         2.6       +0.482     +0.047   610,212   53.96        2.561    23,341
scd-w16         2.5       +1.398     +0.032   596,636   51.51        2.271    22,807
scd-w16         2.6       +1.398     +0.035   594,176   51.47        2.242    22,739
scd-w16-130     2.5       +0.395     +0.032   596,636   58.02        2.271    22,807
scd-w16-130     2.6       +0.395     +0.035   594,176   57.98        2.242    22,739
scd-compact     2.5       +1.271     +0.040   600,429   47.44        2.449    23,278
scd-compact     2.6       +1.369     +0.026   598,431   47.48        2.435    23,341
scd-compact-130 2.5       +0.268     +0.040   600,429   53.44        2.449    23,278
scd-compact-130 2.6       +0.366     +0.026   598,431   53.50        2.435    23,341
=============== ========= ========== ======== ========= ============ ======== ==========

Every level keeps its goals: scd's cell area of 610,212 um2 against
621,340 um2 and 47.91 mW against 48.00 mW at 115 MHz, the derivative's
51.47 mW against 53.50 mW and the compact level's 47.48 mW against
48.00 mW. scd's power rose by 0.73 mW and its cell area by 7,907 um2, which
leaves 0.09 mW under the 115 MHz goal; the cause was not analysed. The
compact layout's hold at the fast corner fell from +0.040 to +0.026 ns, on
an APB input in mode capture (``apb_pwdata[10]`` to a weight register of
``u_apb``); in modes func and shift its worst hold is +0.038 ns, a scan path
into a map channel's read register.

At 130 MHz ``make endpoint-classes`` counts no endpoint of clk below zero or
within 0.3 ns of it on any level. The worst paths are the reads: on scd
u_comb_b0 at +0.480 ns with a least lead of 0.752 ns late against late, on
the derivative u_map_c0_mean at +0.395 ns with 0.907 ns early against late,
and on the compact level u_comb_b0 at +0.369 ns, with vid_in_valid into the
intake at +0.368 ns. The derivative's reset tree has 126 cells in four
levels for 862 reset pins and five other loads, five cells to every pin,
with a worst recovery of +4.700 ns and a worst removal of +0.525 ns at the
fast corner.

6. Bases
========

The layouts of this release are bases 2.6, 2.6-compact and 2.6-w16, the
head's own builds, sold at both grades. The layouts of releases 2.0,
2.4-compact and 2.5-w16 stay bases and are now built from a tree of commit
2a140e4 by that commit's own make, as 1.4, 2.2-w16 and 2.3-compact are from
their commits (commit 957ec48). ``make eco-base BASE=2.0`` rebuilt
c2171d33... that way in 255 s in the main checkout before the release run.
The metal-only configurations start from the 2.6 bases by default. ``make
signoff`` checks all nine bases and gives each a DEF with one cell moved,
which must stop it.

The head's metal-only scripts are unchanged and run on every base. ``make
eco-case-bad`` stopped on every damaged copy for its own reason on base 2.0
built from commit 2a140e4 and on base 2.6, and the test change
(``tests/cases/eco_spare_buffer.tcl``) went through the change stage on
base 2.6 with one spare in use, no cell added or moved and every port cell
at its pin:

::

  ok   1 spares in use in 1 clusters, as expected
  ok   103 complete clusters of 16 cells, 104 inserted, 1 in use
  note largest distance 290.4 um, from u_map_c0_b0.u_macro_9491 to cluster c019, ...
  ok   every port buffer within 25.0 um of its pin (at most 19.8 um)

The sign-off of that change on the 2.6 bases was not run.

7. Documents
============

*Sea-Clutter Decorrelator: Ports and Registers* now states the eight points
that it had left open or stated wrongly: the cycles in which
``vid_in_ready`` is low, exactly, and the interlock with stalls (sections 2.1
and 2.2), the completion of writes to read-only or unmapped addresses, the
data that an unmapped read leaves on ``apb_prdata``, that an error changes
no register and when the pclk domain leaves reset (section 4.1), INIT_BUSY
and CLK_IN_RESET (section 4.6), the edge at which a REINIT lowers
``vid_in_ready``, and a COMMIT with a REINIT applied at once (section 5.3).
The specification gives the reciprocal table's error as 3.2% (section 3.1),
since d = 33,791 gives 33,791 / 32,768 = 1.031, and the initialization's
copy of INIT_DEV (section 4.5). The test plan's order-free row for the
INIT_DEV of a re-initialization follows interface section 5.3, and its
section 9 says what the ``scan_out`` check covers and what it cannot see.

8. Release runs
===============

R1 reads the layouts of release 2.6 in a clean clone of commit 6add432; the
other runs read the same three layouts in the main checkout, where they
were built to the same final DEFs (666eebe9..., 5c8f83e4... and
e0113cb0...). The commands are given below.

=== =================================================== ==========================================
Run Command                                             Result
=== =================================================== ==========================================
R1  ``make signoff`` in a clean clone of commit 6add432 ``SIGNOFF PASS`` for all six levels, 30
                                                        passed each; every own check, report and
                                                        base check passed, every bad input failed
                                                        as it must; exit 0 after 10,140 s
R2  ``signoff run signoff/scd_edgefeed.toml --only      0.394% VDD, 0.369% VSS at 130 MHz
    power,ir``
R3  ``make worst-paths``, ``endpoint-classes``,         0 endpoints of clk below zero or within
    ``report`` and ``doc-picture`` at each level,       0.3 ns at 130 MHz (section 5); busiest
    ``read-clock`` on the derivative and the compact    global-route tile 69%, 60% and 81%
    level, ``skew`` and ``idle-groups`` on scd
R4  ``make handoff handoff-check handoff-check-bad`` at views written, 5 of 5 read back, each
    each level                                          broken view fails, six SDC views a level
R5  ``make antenna-strict`` at each level               31 rules, 0 markers on each GDS
R6  ``signoff run CONFIG --record`` with each level's   ``SIGNOFF OPEN``, drc open on TM2.c
    full-deck configuration, beside R1                  alone (pending row), 28 passed each
R7  ``signoff run signoff/scd_w16_init.toml`` and       0.049% VDD, 0.050% VSS at 115 MHz;
    ``scd_w16_init_130.toml``, ``--only power,ir``      0.056% and 0.056% at 130 MHz
R8  ``.ci/run`` in a clean clone with an empty HOME     20 passed, 0 failed, on commit 639f932
                                                        (925 s) and on ac466d5 (760 s)
=== =================================================== ==========================================

The figures of R1 equal those recorded at 6add432 at every configuration, as the record check found, and the report
files of R1 and of the recording runs differ only in the bench's wall
time. The closing lines of R1's six sign-off runs were::

  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-w16: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-w16-130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scd-compact-130: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant draws of every level caught 30 of 30 and 20 of 20, with one
mutant proved equivalent and three set aside by the tool's rule; none fell
in the new lines of the map engine. Three hand-made variants of the copy
(one that follows the staging set, one that never takes up a set loaded
during an initialization, one that misses a set applied at once) were each
caught by a step of the reinit run when the bench was written, in runs that
were not kept. Coverage is 100% of lines and 228 of 229 branches at scd
(234 of 235 at scd-w16), the reset synchronizer's test bypass left out.
Among the own checks of R1 these lines are new or changed with this
release::

  check_idle_power: PASS, idle power is 12.5% of full load
  check_idle_power: PASS, idle power is 12.3% of full load
  check_bench_netlist: PASS, 12 of 12 runs at clk 7.692 ns
  scan-out-bad: the open scan-out gate fails the bench, as it must
  eco: build/flow/final.def has the SHA-256 recorded at release 2.6
  eco: build/base_2_0/build/flow/final.def has the SHA-256 recorded at release 2.0
  eco: build/base_2_5_w16/build/w16/flow/final.def has the SHA-256 recorded at release 2.5-w16
  eco: build/base_2_4_compact/build/compact/flow/final.def has the SHA-256 recorded at release 2.4-compact
  build-grade: ok final DEF 5c8f83e4a1bc2fdbfe7565c4d37d56171b1f6197aa9ee58761a9bdde828169e5 unchanged
  build-grade: ok final DEF e0113cb000ae5b20eddb137d174275a3e8226838ef6d7d6c73e5ac5f0eefc45f unchanged

The idle ratios rose against release 2.5 on every level (scd 11.8% to 12.5%
at 115 MHz, scd-w16 11.8% to 12.3%, scd-compact 12.6% to 13.0%), within
the limit of 15%; the cause was not analysed beyond scd's split by group
(``make idle-groups``: 2.61 mW of the 4.64 mW idle at 130 MHz are clock
tree buffers and clock gates).

9. Not run or open
==================

* ``signoff run --release`` was not run on the 2.6 layouts. The full decks
  ran beside R1 for about two hours, and the six runs were left out of this
  release's runs.
* The sign-off of a metal-only change on the 2.6 bases was not run; the
  test change went through the change stage and its stops on base 2.6
  only (section 6).
* A change on a base released before 2.6 runs the bench of the base's own
  commit, without the read-back of every map word and without the
  ``scan_out`` check, and keeps that base's initialization fault.
* The bench's ``scan_out`` check cannot see the loss of the gate of a chain
  whose last flop stays 0 in every run, as chain 3 of the compact layout
  (section 4).
* The held model accepts a pending set's INIT_DEV and a header's for every
  initialization; the read-back checks the value written, but only in the
  reinit run's cases.
* The bench places the flagged header's E5 edge from one edge before to
  four edges after the initialization's start, the edges that a header can
  reach without stalls. A header held longer in E1 to E4 by a stall during
  a REINIT is not placed on purpose.
* scd's power at 115 MHz rose by 0.73 mW to 47.91 mW, 0.09 mW under the
  goal, and its cell area by 7,907 um2; the cause was not analysed.
* The compact layout's core is one site pair wider than in release 2.4,
  because the level sizes its core from the netlist; the die and signal
  pins are those of release 2.4 (section 5).
* ``make endpoint-classes`` at commit 6add432 stops on the new registers of
  the map engine, which no class rule took; the rule came in commit 883d8c4,
  after the release commit, and R3 ran with it. The report is not part of
  ``make signoff`` or CI.
