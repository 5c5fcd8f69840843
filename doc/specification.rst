============================================
Sea-Clutter Decorrelator: Specification
============================================

1. Design
=========

The sea-clutter decorrelator suppresses sea clutter in the noncoherent log
video of a marine navigation radar that hops over four carriers from pulse to
pulse. It takes one range cell per ``clk`` cycle, up to 1,024 cells a sweep,
at 115 MHz or 130 MHz by speed grade. For each carrier and range cell it
keeps a running log mean and log deviation in SRAM and normalizes the sample
against them. It then combines the latest normalized values of the four
carriers by rank, and integrates the result with the cell's previous 16
scans, which the chip's memory fabric streams in and takes back shifted by
one scan. A weighted sum of order statistics gives 8-bit video and a
detection flag for the scan converter.

The block is one flat level, ``scd`` (top module ``scd_top``), on IHP SG13G2
with ten RM_IHPSG13_2P_512x32_c2_bm_bist two-port SRAMs. Its ports, stream
rules, register map and reset behaviour are given in *Sea-Clutter
Decorrelator: Ports and Registers*, which this document does not repeat.
A derivative on ten 1024x16 macros, ``scd-w16``, has the same ports and
function and is described in section 12.

Sustained throughput is one cell per clock. The two speed grades are given
below. One layout, built for 130 MHz, is signed off at both (section 6.2).

=========== ============ ============ ======================
Grade       clk period   Throughput   Each history stream
=========== ============ ============ ======================
115 MHz     8.695 ns     115 Mcells/s 14.7 Gb/s
130 MHz     7.692 ns     130 Mcells/s 16.6 Gb/s
=========== ============ ============ ======================

2. Units
========

The block has five units and four wrappers, one module each.

================== ======================== =================================================
Unit               Module                   Function
================== ======================== =================================================
Intake and control scd_intake               input buffer, header decode, cell index, framing
                                            errors, pipeline advance, short-sweep interlock,
                                            map initialization, configuration apply
Map engine         scd_map_engine           read of mean and deviation, normalization,
                                            exponential update, write-back
Map channel        scd_map_bank             bank select and read register, write register
                                            and initialization data of one macro pair
Combiner           scd_combiner             byte insert, four-value sort, rank select,
                                            combiner write-back
Integrator         scd_integrator           history join, rank by counting, weighted sum,
                                            saturation and threshold, output buffers
APB slave          scd_apb_regs             shadow registers in pclk, copy handshake,
                                            staging set, counters and status
SRAM wrapper       scd_sram_2p512x32        macro with BIST inputs inactive, DLY high,
                                            enables low during scan shift
Clock gate         scd_clock_gate           sg13g2_slgcp_1 with the test enable on scan_en
Synchronizer       scd_sync                 two-flop synchronizer
Reset synchronizer scd_reset_sync           asynchronous assert, two-flop release,
                                            bypassed by test_mode
================== ======================== =================================================

The macros are instantiated in ``scd_top`` under the names used by the
floorplan: ``u_map_c0_b0`` to ``u_map_c3_b1`` for carrier c and bank b, and
``u_comb_b0``, ``u_comb_b1`` for the combiner history.

3. Arithmetic
=============

All values are unsigned unless marked signed. ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity. ``clamp(v, 0, 255)`` limits v to
the range 0 to 255.

3.1 Normalization
-----------------

The map word of a carrier and cell holds the log mean m in bits 15:0 and the
log deviation d in bits 31:16, both in the units of the 16-bit sample x. The
normalized value n has 16 steps per deviation, with 128 at the mean. The
division is replaced by a reciprocal table of the deviation and one multiply.

=============== ==================================================================
Quantity        Definition
=============== ==================================================================
diff            x - m, signed, 17 bits
a               abs(diff), 16 bits
d1              d, or 1 where d is 0
e               position of the leading one of d1, 0 to 15
j               the five bits of d1 below its leading one, zero-filled where e < 5:
                bits 14:10 of (d1 << (15 - e))
R               floor(8192 / (32 + j)), 130 to 256
p               diff * R, signed, 26 bits
n               clamp(128 + ((p + 2^(3+e)) >>> (4 + e)), 0, 255)
=============== ==================================================================

R is 2^8 times the reciprocal of the mantissa 1 + j/32, so p / 2^(8+e) is
diff / d to within 3.2%, and n rounds 16 times that to the nearest step. The
32-entry table R is a constant of the RTL.

3.2 Map update
--------------

The mean and deviation follow the sample by exponential averaging, with rates
that are powers of two. The deviation uses the mean before the update.

=============== ==================================================================
Quantity        Definition
=============== ==================================================================
m'              m + (diff >>> MEAN_RATE)
d'              d + ((a - d) >>> DEV_RATE), with a - d signed, 17 bits
written word    {d'[15:0], m'[15:0]}
=============== ==================================================================

Both results lie between their old value and their target, so neither can
leave 0 to 65,535 and no saturation is needed.

3.3 Combiner
------------

The combiner word of a cell holds, in byte k, the latest normalized value of
carrier k. For a beat of carrier k, byte k of the word read is replaced by n,
giving w'. The four bytes of w' are sorted into s0 <= s1 <= s2 <= s3, and the
combined value is c = s[COMB_RANK]. Only byte k is written back (byte mask),
and the other bytes of the memory word are those read, since no other write
to that word can be in flight (section 4.4).

3.4 Integrator
--------------

The integrator ranks 17 values: v0 = c and, for k from 0 to 15, v(k+1) = byte
k of the history word. The rank of v(i) counts the values that are smaller,
and the equal values that come earlier, so the ranks are a permutation of 0 to
16:

  rank(i) = #{ j : v(j) < v(i) } + #{ j < i : v(j) = v(i) }

Each of the ``STAT_COUNT`` statistics takes the value whose rank equals its
RANK field, or 0 where the field is above 16:

  t(s) = v(i) with rank(i) = RANK_s

  sum = sum over s of t(s) * WEIGHT_s, with WEIGHT_s signed, 22 bits signed

3.5 Output
----------

The video y = clamp(sum >>> OUT_SHIFT, 0, 255), and the detection flag is
y >= THRESHOLD, except on a sweep's last cell, where it is 0 (section 11).
The returned history word is {hist_in_data[119:0], c}.

4. Pipeline
===========

4.1 Stages
----------

One beat enters the pipeline per cycle. Stages are named by the edge that
loads them, counted from the edge E0 at which the beat transfers on
``vid_in``. Without stalls the beat is loaded into the ``vid_out`` buffer at
E17 and transfers on ``vid_out`` at E18, which is the 18-cycle latency of the
port document. Header beats pass every stage without accessing memory.

========= ================================================== ======================
Edge      Registered at the edge                             Place
========= ================================================== ======================
E0        input buffer; header decode, cell index, carrier,  intake, north band west
          framing
E1        stage register; launches the port-A address of the intake
          beat's map bank and combiner bank
E2        SRAM captures the read address                     macros
E3        bank select and read register of each pair         pair channels
E4        carrier select of the map word                     spine south
E5        diff, a, e, R                                      spine south
E6        p; m' and d' (rates used here)                     spine south
E7        n; map write register in the pair channel          spine south, channels
E8        map port-B write; byte insert and four-value sort  macros; spine north
E9        c (COMB_RANK used here); combiner write register   spine north
E10       combiner port-B write; join with the history word; north band
          hist_out buffer loads
E11       136 pairwise compares                              north band
E12       17 ranks, values and ranks registered with a copy  north band
          for each group of four selectors
E13       STAT_COUNT statistics by rank match (RANK_s)       north band
E14       weight products (WEIGHT_s)                         north band
E15       partial sums of groups of four products            north band
E16       sum                                                north band, east
E17       y and detection flag (OUT_SHIFT, THRESHOLD) into   east edge
          the vid_out buffer
========= ================================================== ======================

The map word is read at E2 and written at E8; the combiner word is read at E2
and written at E10. Each stage register carries the beat's tag (valid,
header, last, commit flag, carrier, cell index) and a 16-bit payload, which
is the sample for a cell and the header word for a header.

4.2 Advance and buffers
-----------------------

One signal, ``advance``, moves the whole pipeline from E1 to E17. It is
computed from registers only:

  advance = vid_out buffer not full AND hist_out buffer not full AND
  (E9 holds no cell OR the hist_in buffer holds a word)

Each port has a registered two-entry buffer. The input buffer feeds E1 on
``advance``; the hist_in buffer is read when a cell moves from E9 to E10;
the hist_out buffer is written at the same edge; the vid_out buffer is
written when a beat moves from E16 to E17. In steady flow each buffer holds
one entry, so the registered "not full" costs no throughput, and the second
entry absorbs the cycle in which a port's ready falls.

A discarded beat (a framing error) is never written into the input buffer.

4.3 Clock gating
----------------

Each stage group loads through an ``scd_clock_gate`` enabled by the beat's
valid bit and ``advance``. The pair channels' read and write registers load
only for their own carrier. The APB shadow registers are gated by their write
strobes, and the staging and active configuration registers by their load
conditions. Valid bits, buffer pointers, counters, synchronizers and
handshake state run on the free clock. With no traffic only these and the
clock gates toggle, which keeps the idle standard-cell power under 15% of
full load.

4.4 Memory access and the interlock
-----------------------------------

Port A of a macro is enabled at E1 only for the bank ``cell[9]`` of the beat's
own carrier pair and of the combiner pair, and only with ``advance``, so a
held read keeps its data on DOUT. Port B is enabled only for the bank being
written, with ``advance``, or by the initialization. The address is
``cell[8:0]``.

Two beats with the same cell index must be 9 or more pipeline slots apart,
so that the later read (E2) comes after the earlier combiner write (E10).
This also covers the map, whose write comes earlier (E8), and it keeps the
two ports of a macro off one word in one cycle. Two mechanisms keep it:

* Before acceptance, the intake holds ``vid_in_ready`` low while the
  predicted index of the next beat equals the index of a cell beat in the
  input buffer or in E1 to E7. Without stalls this is the rule of the port
  document, section 2.2, and no accepted beat is held later.
* At entry to E1, the head of the input buffer waits, and a bubble enters
  E1 instead, while a cell beat of the same index is in E1 to E8. This acts
  only after a stall, when the buffer already holds beats.

4.5 Configuration in the pipeline
---------------------------------

The APB slave copies the shadow registers into the staging set in the clk
domain. A field used by the logic that loads stage Es is held in an active
register beside that logic. It loads from the staging set at the edge that
loads the flagged header into E(s-1), so that the beat ahead of the header
has already used the old value.

=================== =============== ==================================
Fields              Used for        Load when the flagged header enters
=================== =============== ==================================
MEAN_RATE, DEV_RATE E6              E5
INIT_DEV            initialization  E5
COMB_RANK           E9              E8
RANK_s              E13             E12
WEIGHT_s            E14             E13
OUT_SHIFT,          E17             E16
THRESHOLD
=================== =============== ==================================

The initialization writes a copy of the active INIT_DEV, which loads with it
while no initialization runs and holds while one does, so a flagged header
that enters E5 during an initialization does not change the deviation that it
writes. A header that enters E5 at the edge at which the initialization
starts still loads the copy, so the initialization writes its INIT_DEV. The
copy takes up a value loaded during an initialization at the edge after it
ends.

A header takes the commit flag when it is accepted while the staging set is
pending and no earlier header has taken it. The set stays pending, and the
staging registers unchanged, up to and including the edge that loads the
flagged header into E16 (``cfg_release``), where the last group of active
registers loads. That is the edge at which the header leaves E15, however
long a stall has held it there or earlier. A stall that holds it in E16 or
E17 comes after the release.
While a set is pending, no sweep is open, the input buffer and E1 to E16 hold
no beat, and no initialization is running, the intake applies it at once:
every active register loads from the staging set at one edge (``cfg_apply``).

5. Configuration handshake
==========================

5.1 pclk side
-------------

A COMMAND write, or the clk domain's request for a copy after ``rst_n``
(``fetch_req``), starts a four-phase handshake from the pclk side, whose
request ``copy_req`` carries the command bits and the shadow registers as
data held stable. While it runs, APB writes to configuration registers and
COMMAND are held with ``apb_pready`` low. The pclk side raises ``copy_req``,
waits for the synchronized acknowledge, takes the clk side's reject bit, drops
the request, waits for the acknowledge to fall and completes the transfer.
It rejects a COMMAND at once, without a handshake, while the synchronized
clk reset state is set, and abandons the handshake with an error if that
state rises while it waits.

5.2 clk side
------------

On a rising synchronized ``copy_req`` the clk side checks the command: it
rejects a COMMIT while a set is pending. The check is made at the third clk
edge after ``copy_req`` rises, behind the two synchronizer stages, with the
pending state as it stood before that edge, so a set released at that very
edge still rejects the COMMIT. Otherwise it copies the shadow
registers into the staging set, unless a set is pending there, and then waits
3 cycles. If the synchronized
request falls or the synchronized pclk reset state rises in that time, it
discards the copy, because the shadows may have been changing under
``presetn``. Otherwise it carries out the command (set pending, REINIT
request, counter snapshot) and raises the acknowledge with the reject bit
held stable. It drops the acknowledge when the request falls, or at once
when the pclk domain enters reset. After ``rst_n``, ``fetch_req`` is high
until a copy with COMMIT has been carried out. The intake waits for that set
to be applied before it initializes the maps.

5.3 Crossings
-------------

The crossings between clk and pclk are listed below. Each is bounded in timing
by a maximum delay of one functional ``clk`` period of the grade, without
clock latency: 8.695 ns at 115 MHz and 7.692 ns at 130 MHz.

===================== ============ ================================================
Signal                Direction    Scheme
===================== ============ ================================================
copy_req              pclk to clk  two-flop synchronizer
copy_ack              clk to pclk  two-flop synchronizer
fetch_req             clk to pclk  two-flop synchronizer
clk reset state       clk to pclk  two-flop synchronizer
pclk reset state      pclk to clk  two-flop synchronizer
pending, init busy    clk to pclk  two-flop synchronizers, status only
shadow registers,     pclk to clk  held stable while copy_req is high, qualified
command bits                       by the synchronized copy_req
reject bit, counter   clk to pclk  held stable while copy_ack is high, loaded into
snapshots                          pclk registers by the synchronized copy_ack
===================== ============ ================================================

6. Clocks, resets and modes
===========================

The clock periods by mode are given below, with mode func at each speed
grade. In mode capture the tester drives both clock ports from one timebase,
so one test clock, tclk, is defined on both.

=========== =========== ========== ========== ========== ========== ================== =================
Clock       Ports       func,      func,      shift      capture    Setup uncertainty  Hold uncertainty
                        115 MHz    130 MHz
=========== =========== ========== ========== ========== ========== ================== =================
clk         clk         8.695 ns   7.692 ns   40 ns                 300 ps             50 ps
pclk        pclk        20 ns      20 ns      40 ns                 600 ps             50 ps
tclk        clk, pclk                                    40 ns      600 ps             50 ps
=========== =========== ========== ========== ========== ========== ================== =================

clk and pclk are asynchronous. In mode func, ``scan_en`` and ``test_mode`` are
0. In mode shift both are 1, and each domain shifts its own chains: eight
chains in clk and one in pclk. In mode capture ``test_mode`` is 1 and
``scan_en`` is 0, and it is timed as section 9.1 gives. The scan ports, which
the interface budgets do not name, are given 4.0 ns in and out from the mean
clock arrival in all three modes, with the same driver and load as the other
ports, and the interfaces keep their budgets in shift and capture. In capture
every budget counts from tclk's mean arrival at the registers of both
domains. Timing uses 5% derates early and late, with setup and hold at
slow_1p08V_125C and hold at fast_1p32V_m40C. Power and drop use the typical
corner.

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released through ``scd_reset_sync``, which
``test_mode`` bypasses. Each domain's reset state reaches the other through
``scd_sync``. The reset lengths are derived in section 6.1.

Each reset is bounded from its pin by a maximum delay of one functional
``clk`` period of the grade, 8.695 ns or 7.692 ns, without clock latency,
and has no hold check. In mode func the bound reaches the two flops of each
synchronizer. In mode shift ``test_mode`` takes each reset past its
synchronizer to every register of its domain, so the same bound times the
reset bypass, although the clocks run at 25 MHz. In mode capture both resets
are held by case analysis.

6.1 Minimum reset length
------------------------

After ``rst_n`` falls, the pclk side sees the clk reset state within three
``pclk`` edges and drops ``copy_req`` at the fourth. The clk side's request
synchronizer is held in reset until 2 ``clk`` edges after ``rst_n`` rises,
and must then sample a low request. Holding ``rst_n`` for 4 ``pclk`` cycles
covers this. The same count in the other direction needs 4 ``clk`` cycles for
``presetn``, which 4 ``pclk`` cycles exceed at the functional clocks. Both
resets are therefore specified at 4 cycles of each clock, whichever is
longer.

6.2 Speed grades
----------------

Release 2.0 adds the 130 MHz grade beside the 115 MHz grade of the earlier
releases. The constraints of the two grades differ only in clk's period in
mode func and in the crossing and reset bounds of one such period. The function, the latency of
18 cycles, the outputs cycle by cycle, the macros, the outline, the pins and
their order, the layers and the grid, the other clocks, the uncertainties,
the 5% derates, the port budgets and the limits on drop and idle power are
those of release 1.4. The port budgets stay in ns at both grades, because
the neighbours' delays and the wire of the chip's fabric do not shrink with
the block's clock.

One layout, built for 130 MHz, is signed off at both grades, and the limits
files of both are locked. Each mode's constraints read a grade file first,
which sets clk's functional period, and take the crossing bounds of section
5.3 and the reset bound from it. Synthesis and the flow read the 130 MHz
grade file. The table below gives what each grade reads and what is made or
judged at it.

======================== =================================== ===================================
Item                     115 MHz                             130 MHz
======================== =================================== ===================================
Grade file               ``constraints/scd_grade_115.sdc``   ``constraints/scd_grade_130.sdc``
clk period, crossing     8.695 ns                            7.692 ns
and reset bounds
Sign-off configuration   scd, ``signoff/scd.toml``           scd-130, ``signoff/scd_130.toml``
Locked limits            ``signoff/scd.limits.toml``         ``signoff/scd_130.limits.toml``
Modes                    ``signoff/scd.modes.toml``          ``signoff/scd_130.modes.toml``
Synthesis and layout     n/a                                 flow constraints at this grade
Power workload           ``+test=workload`` at the bench's   ``+test=workload +period_ns=7.692``
                         default period
Idle-power check         n/a                                 clk at 7.692 ns
Hand-off SDC             ``scd_top_func.sdc``,               ``scd_top_func_130.sdc``,
                         ``scd_top_shift.sdc``,              ``scd_top_shift_130.sdc``,
                         ``scd_top_capture.sdc``             ``scd_top_capture_130.sdc``
Hand-off Liberty models  written and read back               n/a
Metal-only change        judged (section 11.3)               judged on a base sold at 130 MHz,
                                                             ``signoff/scd_eco_130.toml``
======================== =================================== ===================================

The Liberty models are written and read back under the 115 MHz constraints
alone, because a model's arcs do not depend on the period. At the chip they
are timed under the chip's own constraints, at the grade at which it runs the
block.

Each level's layout is built at its build grade alone, 130 MHz for all
three levels since release 2.5. Every layout stage that make runs takes that
grade, whatever GRADE a report or a sign-off run is given on make's command
line or in the environment, so a report on a build whose stages are stale
rebuilds them as the flow would. A base built from its own commit by that
commit's make is given no GRADE either. ``make build-grade`` rebuilds a
level's stages from 8_timing with the other grade on the command line and
compares the final DEF's SHA-256 with the one before, and ``make
build-grade-bad`` lets the other grade into the stages of a copy, which
changes the DEF and must fail the comparison.

7. Floorplan
============

7.1 Outline
-----------

Utilization is the area of standard cells and macros over the core, at the
floorplan, from the synthesized netlist. Each macro is 685.49 by 219.77 um
(0.1507 mm2), so the ten take 1.507 mm2. With the synthesized cells added,
53% gives the core area, at 3:2 with the long edges north and south. The
plan's estimate of 0.41 mm2 of cells gives about 2,330 by 1,550 um. The die
is 3:2 as well, within one site across and one row up. Its y margin is the
smallest whole number of rows above 11 um, because the rows snap to that
grid, and its x margin is the whole number of sites that makes up the
width. With the core frozen at 2,341.44 by 1,561.14 um, that gives a die of
2,376.00 by 1,583.82 um (3.763 mm2).

7.2 Macro placement
-------------------

Each pair of banks faces across an 80 um channel. The lower bank is mirrored
(MX, pins up) and the upper unrotated (R0, pins down), so bit i of both banks
has the same x, and the pair is 2 x 219.77 + 80 = 519.5 um tall. The channel
holds the pair's ``scd_map_bank``: the bank multiplexer, read register and
write register. No macro is rotated by 90 degrees.

=============== ================ ================ ==================================
Region          x (um)           y (um)           Content
=============== ================ ================ ==================================
West column     0 to 685         0 to 1,080       carrier 0 pair (south), carrier 1
                                                  pair; channels open east
East column     W-685 to W       0 to 1,080       carrier 2 pair (south), carrier 3
                                                  pair; channels open west
Spine, south    685 to W-685     0 to 540         normalize and update pipeline, APB
                                                  slave and synchronizers, clock entry
Spine, north    785 to W-785     540 to 1,080     combiner pair and combiner logic
North band      0 to W           1,080 to H       intake at the west, join under the
                                                  history pins, sort and weighted
                                                  sum running east, output stage
=============== ================ ================ ==================================

The two pairs of a column stand 40 um apart, so a column is 2 x 519.5 + 40 =
1,079 um tall. Each column stands at least 100 um from the combiner pair, so
the macros need a core at least 3 x 685.5 + 2 x 100 = 2,256 um wide. Channel
mouths get soft placement blockages. The history pins are interleaved in and
out by bit, west to east, across the middle of the north edge.

The two corridors beside the combiner pair are the only vertical passages
between the south spine and the north band below Metal5, so every route
between them crosses there. Each corridor carries a placement blockage that
limits the cell density to 20%, which keeps the integrator and APB
registers out and leaves room for the combiner's logic and for repeaters.
Every port that switches has a buffer of its own, and each input port also
has an antenna diode (sg13g2_antennanp) beside its buffer, for the long wires
of the chip's top level that no check of the block sees. Both are fixed on
the free row sites nearest the pin, within 25 um, as soon as they are
inserted and before the spare clusters go in, so that later legalization
cannot move them inward. The net from the pin to the buffer is kept
untouched, so repair puts nothing between them. The abstract gives each
pin's gate and diffusion area, so the chip's own antenna check covers the
rest.

7.3 Power grid and clock tree
-----------------------------

The grid has Metal1 followpins, horizontal Metal5 straps that also cross each
macro's Metal4 VDD!, VDDARRAY! and VSS! pins, and vertical TopMetal1 straps,
which are the block's supply pins. Signals stay on Metal1 to Metal5 and
nothing is drawn on TopMetal2.

Each clock pin drives one sg13g2_buf_8 entry buffer, fixed on the free row
site nearest the pin, within 25 um, as the port buffers are. The chip's clock
driver therefore sees the buffer's input, the pin's diode and a short wire,
at most 20 fF at the slow and at the fast corner, and every branch of the
domain starts at the buffer. The register trees are balanced without skew on
purpose, since setup has slack to spare and skew between registers is paid
in hold buffers, to a skew target of 0.25 ns. The tree builder's report of
release 1.3 named that as the limit that leaves room for what legalization
and routing add, and a target of 0.15 ns cost 0.67 mW more clock power.

The clk entry stands at the middle of the south edge. The 20 macro clock pins
form their own branch, which leads the register leaves at the slow corner.
This lead adds to the read cycle (section 8.1) and reduces the macros' input
hold deficit, and hold repair on the macro inputs closes the rest. Port
registers stay on the register tree near its mean arrival.

The read cycle rests on each macro's own lead over the registers that
capture its read data, not on the mean of all registers. The tree stage
therefore adds delay buffers at the root of the macro branch only while
every macro still leads its own read registers by at least 0.70 ns at the
slow corner, measured late arrival against late arrival on the flow's
estimates. After routing, delay buffers come out one at a time while any
macro leads by less. Up to release 1.4 the branch was balanced to 0.70 ns on
the mean of all registers, which in run F0 at 130 MHz left the c1 pair
0.649 ns ahead of its own read registers (*Run record: first run of scd at
130 MHz (run F0)*, section 3).

pclk has a small tree in the south spine. Buffers between the pclk entry and
that tree bring the mean arrival at pclk's registers to clk's at the slow
corner, because in mode capture both clock ports carry one test clock.
Functional timing does not depend on that delay, because the crossings are
bounded without clock latency and each domain's port budgets count from its
own mean arrival.

8. Budgets
==========

8.1 Read cycle
--------------

The read cycle, E2 to E3, is the tightest path at both grades. The macro's
clock to DOUT is 6.65 ns at the slow corner, and DOUT may drive only 64 fF,
so it is buffered at the pin. The budget at each grade is given below. At
130 MHz the period less the setup uncertainty is 1.003 ns shorter.

=================================================== =========== ===========
Item                                                115 MHz     130 MHz
                                                    (ns)        (ns)
=================================================== =========== ===========
Period less setup uncertainty                       8.395       7.392
Macro clock to DOUT with 5% derate                  6.98        6.98
DOUT buffer, channel wire, bank multiplexer, setup  about 0.8   about 0.8
Margin without the macro clock lead                 about +0.6  about -0.39
Margin with a 0.7 ns lead, derated on both          about +1.15 about +0.16
branches
=================================================== =========== ===========

At 130 MHz the read closes only with the macro clock lead. A lead of
1.0 ns would give about +0.45 ns. The read path is three cells after the
macro's clock to DOUT, so its margin moves with how far its own macro's clock
leads its read registers, which section 7.3 keeps at 0.70 ns or more for
every macro.

8.2 Other stages
----------------

The time that other stages have for logic and wire, after clock-to-output,
setup, uncertainty and derate, is given below. At the slow corner an 8-bit
compare takes about 1.2 ns and an 8 by 8 product about 4 ns at either grade.

=================================================== =========== ===========
Item                                                115 MHz     130 MHz
                                                    (ns)        (ns)
=================================================== =========== ===========
Period less setup uncertainty                       8.395       7.392
Logic and wire of one stage                         about 7.4   about 6.4
=================================================== =========== ===========

The integrator's sort is a rank by counting, because a compare-exchange
network of 17 values needs ten layers, about 16 ns: E11 holds the 136
compare results, E12 the rank counts, and E13 selects by equality with
RANK_s.

The spine's stages of the map engine are listed below with the room that
each has for logic. The worst logic stage is E5 to E6. In run F0 at
130 MHz the spine's worst endpoint at global route was
``u_map.e6_updated_dev``, at +0.625 ns (*Run record: first run of scd at
130 MHz (run F0)*, section 2). Logic can move back from it into E4 to E5,
and not forward into E6 to E7.

=========== ============================================== ==========================================
Stage       Logic                                          Room
=========== ============================================== ==========================================
E4 to E5    diff, a, e and R from the carrier's map word   can take logic back from E5 to E6
E5 to E6    p = diff * R, and m' and d'                    the worst logic stage
E6 to E7    n, and the map write register in the pair      none
            channel
=========== ============================================== ==========================================

8.3 Size and targets
--------------------

The size is counted in the synthesized netlist without buffers and ties.
``STAT_COUNT`` moves it most, through the selectors, multipliers and adder
tree. The first synthesis counted 12,523 to 21,872 logic cells for
``STAT_COUNT`` 4 to 17, so the requirements' estimate of about 30,000 is not
reached within the accepted range. ``STAT_COUNT`` is 17, the top of the
range, and the planned size is corrected to about 22,000 logic cells, as
measured. Nothing is added to reach a size. The counts are in the run
records.

The targets of release 2.0 are given below. Both sign-off configurations
judge the one layout, so a target of the layout is the same at both grades.
Cell area counts the standard cells, spares and antenna diodes included, and
power is the workload run's at the typical corner.

=================================== ============ ============ ==============================================
Target                              115 MHz      130 MHz      Basis
=================================== ============ ============ ==============================================
Cell area, at most                  621,340 um2  621,340 um2  release 1.4's 603,243 um2 and 3%
Workload power, at most             48.00 mW     54.9 mW      115 MHz: release 1.1's; 130 MHz: release
                                                              1.4's 47.17 mW scaled by 130/115, and 3%
Idle standard-cell power over       n/a          15%          checked at the layout's grade, and reported
workload power, at most                                       beside release 1.4's 12.3%
Spare clusters                      104          104          every one complete and within 150 um of every
                                                              logic cell (section 10)
Clock pin load at slow and fast,    20 fF        20 fF        section 7.3
at most
Same-edge hold between the domains  0.128 ns     0.128 ns     release 1.2's smallest margin
in capture, slow and fast, at least
Global-route peak usage, at most    90%          90%          room for detailed routing and for the wires of
                                                              a later metal-only change
Hold loss against release 1.4, any  0.1 ns       0.1 ns       the hold that the grade may not take from the
mode and corner, at most                                      released layout
=================================== ============ ============ ==============================================

8.4 Repair margins
------------------

Hold is repaired three times: after the tree on placement estimates, on
global-route estimates and on the extracted routed layout. Each repair aims
at the margins below and no further, because a repair never takes a buffer
out, and padding an end that already meets its margin on one stage's
estimates is paid again on the next. The repairs run under the flow's
constraints at 130 MHz. The flow's constraints time the test controls as
the signed-off modes do. test_mode has no input delay, since every mode
fixes it, and the reset bypass behind it stays timed from ``rst_n`` and
``presetn`` as mode shift times it. scan_en's maximum is taken at the clock
edge, which is stricter than capture's 10 ns on a 40 ns clock.

The hold margins and the same-edge margin are those of release 1.4. The two
setup margins are set for 130 MHz as the table gives.

=============================== ======= ==================================================
Margin                          ns      Reason
=============================== ======= ==================================================
Hold, every end                 0.05    the hold uncertainty again, for the difference
                                        between the flow's extraction and sign-off's
Hold, SRAM inputs               0.10    large hold times that move most between corners
Same-edge hold between the      0.17    release 1.2's smallest margin of 0.128 ns and
domains, capture                        0.04 ns, repaired under capture's constraints on
                                        global-route estimates and again on the extracted
                                        wires, since routing took up to 0.05 ns from it
Setup kept by area and power    0.60    recovery after the tree gives the slack beyond this
recovery                                back in smaller cells; what a path loses from the
                                        tree stage's estimates to routed wires is wire and
                                        extraction error, which does not shrink with the
                                        period; in the release 1.4 work, 0.30 and 0.45 ns
                                        left the longest port paths 0.1 to 0.2 ns short of
                                        release 1.3's slack after routing
Setup kept by the repair on     0.30    routing leaves no path within 0.3 ns of failing;
the extracted layout                    at 130 MHz the worst paths are the reads, at about
                                        +0.5 ns, three cells after the macro's clock to
                                        DOUT, which no cell change moves, and a target of
                                        0.80 ns (release 1.3's worst slack less 0.06 ns at
                                        115 MHz) added 825 um2 of upsized cells for 7 ps
                                        (runs T1 and T2 of *Run record: release 2.0 of
                                        scd, the 130 MHz grade*)
=============================== ======= ==================================================

9. Design for test
==================

Every flip-flop becomes a scan flip-flop after the floorplan, and the chains
are stitched by location after placement: eight in clk and one in pclk, none
ending on a synchronizer's first stage. In the RTL the scan ports exist and
``scan_out`` is tied low. The SRAM wrappers hold both memory enables low
while ``scan_en`` is high. Clock gates pass the clock while ``scan_en`` is
high.

9.1 Test procedure
------------------

``test_mode`` is set to 1 before the test and stays there, so the reset
synchronizers are bypassed. ``rst_n`` and ``presetn`` stay high (inactive)
through shift and capture, because with the synchronizers bypassed a reset
released in a capture cycle would reach the registers and the other domain's
synchronizers in the same clock pulse. The tester drives both clock ports at
25 MHz from one timebase.

A pattern shifts in with ``scan_en`` high and both clocks running. For the
capture, ``scan_en`` falls and one domain's clock is pulsed, while the other
domain's clock stays low, so no crossing launches and captures in one capture
cycle. ``scan_en`` then rises again for the shift-out.

Mode capture is timed on the one test clock, so every path between the
domains, the register crossings included, is checked as a single-cycle path
for setup and for hold at the same edge. The procedure above does not need
that same-edge hold, but it is met, so a pattern may also pulse both domains
in one capture cycle while the clock-pin skew on the chip stays within the
margin that the integration notes give.

The tester changes ``scan_en`` between 0 and 10 ns after a test-clock edge,
counted from tclk's mean arrival at the registers as the port budgets are.
It reaches the scan-enable pin of every scan flip-flop, the test enable of
every clock gate and the gate in front of each scan output, and the window
is timed at every one of them. Its early end is also the minimum input delay
of the layout constraints, so hold repair builds the ``scan_en`` tree for it.

10. Spare cells
===============

10.1 Clusters
-------------

Clusters of spare cells stand in the standard-cell rows, so that a later
metal-only change finds gates near any net. Each cluster holds the 16 cells
given below, in two rows 27.84 um wide. Every input is tied, and every output
is left without a net.

=================== ===== =================================================
Cell                Count Inputs
=================== ===== =================================================
sg13g2_inv_2        2     low
sg13g2_nand2_1      2     high
sg13g2_nor2_1       2     low
sg13g2_a21oi_1      1     high
sg13g2_o21ai_1      1     high
sg13g2_mux2_1       1     low
sg13g2_xor2_1       1     low
sg13g2_buf_4        1     low
sg13g2_sdfrbp_1     1     CLK, D, SCD and SCE low, RESET_B high
sg13g2_tielo        2     n/a
sg13g2_tiehi        2     n/a
=================== ===== =================================================

One TIELO would drive 26 inputs, over the kit's fanout limit of 8,
so each cluster has two TIELO and two TIEHI cells and no tie drives more than
8 inputs. The spare flop is not on the clock tree and not in a scan chain.

Clusters stand on a staggered lattice over the core: lattice rows 140 um
apart, points 280 um apart along a row, and every other row shifted by
140 um. Every point of the plane then lies within 140 um in x plus y of a
lattice point. A point over a macro, a halo or a full blockage is moved to a
nearby free position in the rows, or dropped where the other clusters already
reach its area. Any part of the rows still farther than 140 um from a cluster,
checked every 10 um, then gets a cluster of its own, which gives the channels
cut off by macros their own clusters. The input diodes are fixed at their
pins before the clusters are placed, so no cluster can push one inward. The
10 um left of the 150 um reach
covers that sampling, the snap to rows and sites, and the later moves of the
logic in legalization. The layout holds 104 clusters, 1,664 cells and
21,512 um2, 3.5% of the cell area, and every logic cell has a complete
cluster within 140.9 um.

10.2 Protection and count
-------------------------

The clusters are placed after global placement and are FIRM, so later
legalization moves the logic around them. Every spare cell is dont_touch,
except that the flop is set so only after the clock tree is built, because
the tree builder stops on a dont_touch flop. Spare names start with
``spare_`` and carry the cluster number (``spare_c017_nand2_1_a``). The
placement stage records the count by cell, and every later stage counts the
spares by cell before it saves its database and stops if one is missing. The
corridors beside the combiner pair keep their 20% density limit, with the
clusters that stand in them cut out of the limited area.

10.3 Use in a metal-only change
-------------------------------

A change takes the nearest cluster's cells. Each input to be used is
disconnected from its tie and connected to its new net, and each output is
connected to its loads. The spare flop's CLK is taken off TIELO and joined to
a leaf net of the clock tree of its domain near the cluster, and its RESET_B
is taken off TIEHI and joined to that domain's synchronized reset, unless the
new register needs no reset. SCD and SCE stay tied low, so a used spare flop
stays outside the scan chains. Unused inputs of a used gate stay on the ties.
The base layers are unchanged, so the timing, the antenna check and the
stricter antenna deck are run again on the changed layout.

11. The last cell's flag
========================

11.1 Rule
---------

The chip's scan converter writes its end-of-sweep marker over the last range
cell of every sweep. The detection flag (``vid_out_data[8]``) is therefore 0
on the cell beat that carries ``vid_out_last``, whatever the video and
THRESHOLD, and the detections counter does not count that cell. Header beats,
the video, the other data bits, the latency of 18 cycles, the throughput and
every other output stay as section 3.5 and *Sea-Clutter Decorrelator: Ports
and Registers* give them. Releases 1.0 to 1.2 set the flag on every cell beat
and count it.

11.2 Logic
----------

The integrator gates the flag with the last-cell bit at stage E17, ahead of
the vid_out buffer, and the same gated flag steps the detections counter:

  detect_kept = (y >= THRESHOLD) and not e16_last

``vid_out_data[8]`` therefore leaves the output register, and every output
is cycle-identical to release 1.3.

Release 1.3 made the rule in metal only, on the base layers of release 1.2,
with the spare cells of section 10: two inverters and an o21ai behind the
output register, and a mux ahead of the counter's step register (commit
abffde6). Release 1.4 has it in the RTL and the spare clusters are complete
again.

11.3 Metal-only changes on a released base
------------------------------------------

A metal-only change names the release whose wafers it revises, and runs on
that release's routed database as make rebuilds it, at the level of that
release (``make LEVEL=scd-w16 eco-base BASE=2.6-w16``). The bases of scd are
given below, the derivative's in section 12.7 and the compact level's in
section 13.6. Each is named by BASE, which has no default, because metal
drawn on one release's base layers does not fit another's wafers.

=========== ============================== ============================================== ============
Base        Command                        Database                                       Grades (MHz)
=========== ============================== ============================================== ============
2.6         ``make eco-base BASE=2.6``     the head's own build                           115 and 130
2.0         ``make eco-base BASE=2.0``     a tree of commit 2a140e4, built by that        115 and 130
                                           commit's own make in a folder of its own
1.4         ``make eco-base BASE=1.4``     a tree of commit aaf2728, built by that        115
                                           commit's own make in a folder of its own
=========== ============================== ============================================== ============

The change stops unless the base's final DEF has the SHA-256 recorded at its
release in ``eco/bases.tcl`` and the database writes that DEF again, so that
the metal fits the base layers that were released. Release 1.4's begins
345b48e8, release 2.0's c2171d33 and release 2.6's 666eebe9, each in full in
*Sea-Clutter Decorrelator (scd)*, section 1. The bases released before 2.6
carry the RTL that lets a flagged header change INIT_DEV during an
initialization (section 4.5), and a change on them keeps it. ``make eco-checksum-bad``
with the same BASE gives the check a DEF with one cell moved, which must
stop it. ``make signoff`` runs both commands for every base. A change is
judged at every grade at which its base's wafers are sold, as
``eco/bases.tcl`` lists them, by the metal-only configuration of its level
at that grade, and by the idle ratio and the bench's run list on its netlist
at each grade. Each configuration takes its level's locked limits, modes,
feed points, design description, top and macro, and its level's power goal,
as listed below; the change's files, freeze and cell targets stand once in
``signoff/scd_eco.common.toml``.

=============== ================================ ==================================== =========
Level           115 MHz                          130 MHz                              Power goal
                                                                                      (mW)
=============== ================================ ==================================== =========
scd             ``signoff/scd_eco.toml``         ``signoff/scd_eco_130.toml``         48.00,
                                                                                      54.9
scd-w16         ``signoff/scd_w16_eco.toml``     ``signoff/scd_w16_eco_130.toml``     53.50,
                                                                                      60.48
scd-compact     ``signoff/scd_compact_eco.toml`` ``signoff/scd_compact_eco_130.toml`` 48.00,
                                                                                      54.9
=============== ================================ ==================================== =========

A change on 2.0, 2.4-compact, 2.5-w16 or a base of release 2.6 is thus
judged at both grades, and one on 1.4, 2.2-w16 or 2.3-compact at 115 MHz. Each base's change is made in
a folder of its own, ``build/eco/BASE``.

The change brings its RTL, model and bench patches to ``eco/``, which make
applies to a copy of the level's description and every file that it names
in the base's sources, and an edit script that finds its
nets by query, takes gates from the nearest complete clusters (section 10.3)
and writes the edited DEF with the lists of changed nets, spares used and
dont_touch objects. The router moves neighbouring nets and clock trunks when
it routes a database incrementally, so the changed nets are routed in a
scratch session from the edited DEF in which every other net is held as
special wiring, and their wiring is spliced into the edited DEF, which keeps
every other line of the release DEF. Fill and the GDS follow as in the flow.
The change's sign-off configuration keeps the base layers, ports, pins,
outline and clock tree of its base release, and holds no cell added,
removed, resized or moved; every edit script ends by checking that no cell's
master, place or orientation differs from the base's. The change adds the bound on rerouted nets that
its patch gives, counted as in release 1.3: each new gate output, each net
that gains or loses a gate pin and each tie net that loses an input.

12. Derivative scd-w16
======================

12.1 Level and names
--------------------

The derivative ``scd-w16`` (top module ``scd_w16_top``) is a second form of
the block for chips whose floorplans take a near-square macro better than a
685 um strip. It uses ten RM_IHPSG13_2P_1024x16_c2_bm_bist two-port SRAMs,
402.61 by 385.37 um each (0.1552 mm2), with all pins on one 402 um edge and
Metal1 to Metal4 blocked. Its ports, stream rules, register map, reset
behaviour, latency of 18 cycles, port edges and budgets, clocks and modes
(func, shift and capture) are scd's, and every output is cycle-identical to
scd's for the same inputs. Since release 2.5 its layout is built for the
130 MHz grade and signed off from that one build at 115 MHz (level
``scd-w16``) and at 130 MHz (level ``scd-w16-130``).

The derivative reuses every unit of scd unchanged. Each bank-pair port of
``scd_map_bank`` (section 7.2) reaches two full-depth macros through
``scd_w16_pair_bridge``, which holds no register, so the latency and every
stage of section 4.1 stay as they are. The names that the derivative adds
are listed below.

======================== ================================================================
Item                     Derivative
======================== ================================================================
Design description       ``designs/scd_w16.json``
Sign-off configuration   ``signoff/scd_w16.toml``, including the locked
                         ``signoff/scd_w16.limits.toml``
Sign-off at 130 MHz      ``signoff/scd_w16_130.toml``, including the locked
                         ``signoff/scd_w16_130.limits.toml``
Layout settings          ``flow/scd_w16_config.tcl`` over scd's ``flow/config.tcl``
Macro plan               ``flow/floorplan_rows.tcl``
Build folder             ``build/w16``, made by ``make LEVEL=scd-w16`` or ``make w16-TARGET``
Hand-off views           ``scd_w16_top.*``
Bench wrapper            ``tests/w16/scd_top_wrapper.sv``, a module named ``scd_top`` that
                         holds only ``scd_w16_top`` as ``dut``
======================== ================================================================

12.2 Memories
-------------

Each map keeps its mean and its deviation in separate full-depth macros, so
the read cycle has no bank select. Both ports take the address cell[9:0].
The macros are listed below.

================================= ===================================== =======================
Instances                         Content                               Word
================================= ===================================== =======================
u_map_c0_mean ... u_map_c3_mean   log mean of carrier c                 mean[15:0]
u_map_c0_dev ... u_map_c3_dev     log deviation of carrier c            deviation[15:0]
u_comb_h0, u_comb_h1              combiner history of carriers 0 and    byte k is carrier
                                  1, and of carriers 2 and 3            (2h+k)'s latest value
================================= ===================================== =======================

Each beat reads its carrier's two map macros and both combiner macros on
port A at E2, and writes its carrier's two map macros at E8 and the one
combiner macro that holds its carrier at E10 on port B, with B_BM selecting
the byte. The bridge returns the 32-bit word of the two macros on both bank
inputs of the read register, so the bank multiplexer of ``scd_map_bank``
has one input and synthesis removes it. The interlock of section 4.4 is
unchanged: two beats of one cell stay 9 slots apart, which also keeps a
macro's two ports off one word.

The initialization takes 512 cycles, as in scd, because its length is seen
at the ports. Port B writes cells 0 to 511 and port A cells 512 to 1023 in
the same cycles, with the same word. Port A's writes are enabled by the
initialization alone and never by advance, so a stall during a REINIT
cannot leave the upper half behind, and port A's DIN and BM are zero
outside the initialization. The memory enables are held low in mode shift.

12.3 Read cycle
---------------

The 1024x16 macro's clock to DOUT is about 7.30 ns at the slow corner and
0.2 ns of clock slew, and about 0.1 ns more at 0.6 ns. The read path has no
bank multiplexer, and the read registers stand at the macro pins. Release
2.2 estimated the budget from these figures and offered no 130 MHz grade,
since its sums gave about -0.33 ns at 130 MHz with a lead of 0.70 ns. Its
routed layout measured better: timed at 130 MHz it kept +0.048 ns on the
worst read at the smallest lead, 0.561 ns early against late. The budget
below is measured on the release 2.6 layout in sign-off's parasitics at the
slow corner, on the worst read (u_map_c0_mean to its read register, ``make
w16-endpoint-classes``).

=================================================== =========== ===========
Item                                                115 MHz     130 MHz
                                                    (ns)        (ns)
=================================================== =========== ===========
Period less setup uncertainty                       8.395       7.392
A_CLK to the read register's D, with 5% derate      7.607       7.607
Lead of the macro over the register, the register   0.910       0.910
early and the macro late
Register setup and clock pessimism                  0.300       0.300
Slack                                               +1.398      +0.395
=================================================== =========== ===========

The macros keep release 2.2's clock branch, with the delay buffers that the
rule of section 7.3 puts at its root (five on the release 2.6 layout), so
their port-A and port-B inputs keep their timing. The read registers are
clocked later instead: each pair channel's read registers sit behind a
clock gate of their own, and delay buffers (``sg13g2_buf_2``, six to a gate
on the release 2.6 layout) between the register tree and that gate clock
them later, until every macro that they read leads them by
0.95 ns at the tree stage, the registers early and the macro late. On the
final layout the leads are 0.907 to 1.064 ns early against late and 1.203
to 1.377 ns late against late (``make w16-read-clock``). The read
registers' functional paths, the copies into E4, keep 3.40 ns or more at
130 MHz. No read register starts
or ends a scan chain, since a scan path from a register clocked late would
lose the same delay. The routed repair keeps 0.30 ns of setup slack at 130 MHz, as scd's
does, because the reads are the worst paths and no cell change moves them.

12.4 Outline
------------

The outline follows section 7.1's rule. The first synthesis of the
derivative gave 427,485 um2 of cells, and the ten macros take
1,551,538 um2, so 53% gives a core of 2,366.88 by 1,576.26 um at 3:2 and a
die of 2,398.56 by 1,598.94 um (3.835 mm2), within the limit of
3,870,000 um2. The core is fixed at that size in the derivative's settings,
so that a netlist synthesized at another grade keeps the die, the pins, the
gap rows' straps and the chip's feed points. The netlist synthesized at
130 MHz from the release 2.6 RTL has 427,460 um2 of cells and fills
53.04% of it.

12.5 Floorplan
--------------

The macros stand in two rows that face each other across one channel 180 um
tall. A stacked pair of these macros is 851 um tall, so scd's columns do not
fit under a core 1,576 um tall. The mean macros of carriers 0 to 3 and
u_comb_h0 stand west to east in the south row, mirrored (MX, pins up), and
each deviation macro and u_comb_h1 stands above its partner in the north
row, upright (R0, pins down), so that bit i of both lines up across the
channel. The regions are listed below, with y from the die's south edge.

============== ====================== ================================================
Region         y (um)                 Content
============== ====================== ================================================
South band     11.34 to 41.58         eight rows for the south ports' buffers and
                                      diodes and both clock entry buffers
South row      51.58 to 436.95        mean macros and u_comb_h0, pins up
Channel        436.95 to 616.95       read and write registers at the pins, the
                                      shared normalize-and-update pipeline, the
                                      combiner logic
North row      616.95 to 1,002.32     deviation macros and u_comb_h1, pins down
North band     1,012.32 to 1,587.60   intake at the west, APB slave, join under the
                                      history pins, sort and weighted sum, output
                                      stage at the east edge
============== ====================== ================================================

The outer columns stand one halo (10 um) from the core's edges, so no row
stands beside them, and the inner gaps are 83.46 um wide. The rows of a gap
take their supply from the TopMetal1 straps that cross them, VDD and VSS
37.8 um apart, so the rows of each gap (63.46 um between the halos) must hold
a strap of both nets, which the macro plan checks. Metal5 runs east-west
and TopMetal1 carries the grid, so a route between the channel and the
north band or the south ports passes a gap of a row or an end of the
channel. Each gap carries a placement blockage that
limits the cell density to 30%, which leaves room for repeaters. A soft
blockage keeps the placer's logic out of the south band, whose cells are
fixed at their pins before the tree stage adds the clock entry buffers. The
clk pin stands under the gap west of column c2, the APB pins and pclk west
of it, and the resets and test pins east of it, so the clock trunk and the
APB pass that gap and the one west of it. Each gap of the north row is
named below with its traffic, as ``scripts/gap_traffic.py`` counted it on
the final DEF of release 2.2: the nets that cross the row's middle line in
the gap, grouped by their port or by the unit that most of their cells
belong to, with repeater and clock-tree nets apart. Every gap has a density
limit of 30%.

=============== ===================== ===== ===============================================
Gap             x (um)                Nets  Traffic
=============== ===================== ===== ===============================================
West end        0 to 25.84            5     repeaters only, no rows
c0 to c1        428.45 to 511.91      60    APB slave 29, repeaters 29
c1 to c2        914.52 to 997.98      77    clock trunks and repeaters 26, APB 23,
                                            intake E1 address and beat tag 17, map 11
c2 to c3        1,400.59 to 1,484.04  35    map 15, repeaters 12, APB 4, integrator 2
c3 to comb      1,886.65 to 1,970.11  38    combiner E9 to E10 19, integrator 6, map 6
East end        2,372.72 to 2,398.56  0     none
=============== ===================== ===== ===============================================


advance starts in the north band, where the output and history buffers
stand, and reaches the clock gates of every stage and the port enables of
every macro across the die. It is a combination of three buffer
states, so its tree is built by the flow's repair from the placed loads,
and the gaps' density limits leave room for its repeaters where it crosses
the north row. On the final layout its worst path, from the history input
buffer's head register to the read gate of carrier 3's channel, keeps
+1.512 ns at the slow corner (``make w16-endpoint-classes``).

12.6 Power and drop
-------------------

Each beat reads four macros and writes three, against two and two in scd.
At the typical corner that is about 205 pJ a beat against 157 pJ, about
23.5 mW of macro power at 115 MHz against 18.0 mW. The derivative's power
goal is scd's 48.00 mW with its 18.0 mW of macro accesses replaced by
23.5 mW: 53.50 mW, in ``signoff/scd_w16.toml``. The workload is
cycle-identical at both grades, so power at 130 MHz is at most the 115 MHz
figure times 130/115, and leakage does not scale at all. The 130 MHz goal,
60.48 mW in ``signoff/scd_w16_130.toml``, is 53.50 mW times 130/115, so the
115 MHz goal is the one that binds. The static drop is judged on the
workload and again over the initialization, when all twenty ports write in
every cycle. In the workload run rst_n rises at 108 ns at both grades, and
vid_in_ready rises at 4,700 ns at 115 MHz and at 4,181 ns at 130 MHz, 528
and 529 clk cycles later. The window of the drop at each grade lies inside its own
initialization, which ``make w16-init-window`` reads from a trace of the
ports and checks, as listed below.

======= ================================== ===================== =============
Grade   Configuration                      Initialization (ns)   Window (ns)
======= ================================== ===================== =============
115 MHz ``signoff/scd_w16_init.toml``      108 to 4,700          500 to 4,300
130 MHz ``signoff/scd_w16_init_130.toml``  108 to 4,181          500 to 3,800
======= ================================== ===================== =============

The feed points are those of the chip's straps, every 100 um on each rail,
drawn from the release 2.2 layout (``signoff/scd_w16.feed.toml``), which the
fixed core keeps on the straps.

12.7 Test
---------

The derivative has scd's scan structure (eight chains in clk and one in
pclk), scd's mode capture on tclk with pclk's tree matched to clk's mean
arrival, the same-edge hold between the domains of at least 0.128 ns, and
the capture SDC in its hand-off. Its spare clusters follow section 10, and
three derivative layouts are released bases. Release 2.2's, sold at
115 MHz, is built from a tree of commit 7a63f84 by that commit's own make at
level scd-w16, in a folder of its own, and ``make LEVEL=scd-w16 eco-base
BASE=2.2-w16`` checks its final DEF against the SHA-256 recorded in
``eco/bases.tcl``, which begins f6d952f7. Release 2.5's, sold at 115 and
130 MHz, is built in the same way from a tree of commit 2a140e4
(``BASE=2.5-w16``, SHA-256 174159ef...). Release 2.6's, sold at both grades,
is the head's derivative build, ``BASE=2.6-w16``, whose SHA-256 begins
5c8f83e4. ``make LEVEL=scd-w16 eco-checksum-bad`` with any of the three
gives the check a DEF with one cell moved, which must stop it, and ``make
signoff`` runs all six commands. The idle ratio and the drop are judged at
both grades; the same-edge hold in capture and the clock pins' load do not
depend on the grade and are judged once.

12.8 Reset tree
---------------

The clk-domain reset leaves the synchronizer's bypass multiplexer for 862
register reset pins and five other loads across the die. Synthesis and the
electrical repair built it as chains of small buffers: in the release 2.2
layout 255 cells, 203 of them ``sg13g2_buf_1``, up to 38 cells deep and
5.99 ns from the synchronizer at the slow corner (``make w16-reset-tree``).
Since release 2.5 the place stage takes out the buffers behind the
multiplexer and builds a tree of its own from the derivative's settings
(``reset_tree_source``, ``reset_tree_fanout`` and ``reset_tree_cells`` in
``flow/scd_w16_config.tcl``). The loads are split by place into groups of at
most eight, each driven by one cell, and the cells are grouped the same way
level by level, so that the tree below is built. Its nets are kept as built
by the later repairs.

======= ===================== ===== ===============================
Level   Cell                  Cells Loads a cell
======= ===================== ===== ===============================
1       ``sg13g2_buf_16``     1     2, beside the multiplexer
2       ``sg13g2_buf_8``      2     7 and 7
3       ``sg13g2_buf_8``      14    up to 8
4       ``sg13g2_buf_4``      109   up to 8 reset pins or loads
======= ===================== ===== ===============================

Every reset pin is five cells from the synchronizer, the multiplexer
included, and at most 1.76 ns from its output at the slow corner. In
sign-off's parasitics the worst recovery is +5.703 ns at 115 MHz and
+4.700 ns at 130 MHz, against +1.511 and +0.508 ns on release 2.2's chains,
and the worst removal is +1.388 ns at the slow corner and +0.525 ns at the
fast corner, against +0.914 and +0.313 ns.

13. Compact level scd-compact
=============================

13.1 Level and names
--------------------

The level ``scd-compact`` is scd in a smaller outline, for a chip whose
floorplan leaves the block less room. It has scd's RTL, top module
``scd_top``, ports, function, latency, port edges and budgets, clocks, modes
(func, shift and capture) and targets. Only the layout differs: floorplan,
macro and pin placement, grid, trees, repair and routing. As scd, it is
offered at 115 MHz and at the 130 MHz grade of section 6.2 from one layout,
which its flow builds for 130 MHz from the 130 MHz grade file. The level
``scd-compact-130`` judges that layout at 130 MHz. scd, scd-130 and scd-w16
keep their layouts. The names of the two levels are listed below.

======================== ================================================================
Item                     Compact level
======================== ================================================================
Design description       ``designs/scd_compact.json``
Sign-off configuration   ``signoff/scd_compact.toml`` at 115 MHz and
                         ``signoff/scd_compact_130.toml`` at 130 MHz, including the
                         locked ``signoff/scd_compact.limits.toml`` and
                         ``signoff/scd_compact_130.limits.toml``
Layout settings          ``flow/scd_compact_config.tcl`` over scd's ``flow/config.tcl``
Macro plan and regions   ``flow/floorplan_compact.tcl`` and ``flow/regions.tcl``
Build folder             ``build/compact``, made by ``make LEVEL=scd-compact`` or ``make
                         compact-TARGET``
Hand-off views           ``scd_top.*`` in ``build/compact/handoff``, with each mode's SDC
                         at both grades
======================== ================================================================

The held bench reaches ``scd_top`` directly. Since a chip takes one form of
the block, the hand-off views keep the cell name ``scd_top``, and the
abstract's size tells the two outlines apart (*Sea-Clutter Decorrelator:
Integration Notes*, section 14).

13.2 Outline
------------

The outline follows the rule of section 7.1 at 60% starting utilization,
the compact level's own target, which the chip's outline sets. The 53% of
section 7.1 stays the target of scd, scd-130 and scd-w16, and the floorplan
check in CI reads each level's own figure. The level is synthesized with
scd's script and settings, so its netlist has scd's cells, 432,598 um2 from
the release 2.6 RTL. With the ten macros' 1,506,501 um2, 60% gives a core of
2,201.76 by 1,466.64 um (60.05% used) and a die of 2,234.40 by 1,489.32 um
(3.328 mm2), 11.6% under scd's 3.763 mm2 and within the limit of
3,360,000 um2, which allows about 0.447 mm2 of synthesized cells.

13.3 Floorplan
--------------

scd's columns do not fit. Two facing pairs on each side and the combiner
pair between them need a core at least 3 x 685.49 + 2 x 100 = 2,256 um wide,
and at 2,201.76 um the corridors beside the combiner pair would be about
73 um wide less two halos, for every route between the south spine and the
north band. The compact level therefore has two columns of five macros at
the west and east core edges and a spine between them, 830.78 um wide, free
of macros over the full height.

Each column holds the pairs of two carriers as in section 7.2, carrier 0 (or
2) at the south and carrier 1 (or 3) 40 um above it, with 80 um channels
that open into the spine. Each pair keeps its bank multiplexer, read
register and write register at the pins, so the map read cycle is scd's.
One combiner bank stands 40 um above each column's upper pair, u_comb_b0 in
the west and u_comb_b1 in the east, mirrored (MX, pins up) into the north
strip above it, which keeps 117.79 um of rows there. With the pins down onto
an 80 um channel the strips would keep about 78 um, too few for the intake
and the port cells. The regions are listed below, with x and y from the
die's south-west corner. Each density limit stands against the first
synthesis's area of the units placed there, grown by 1.35 (scd's routed
cell area over its synthesized area), which the floorplan checks.

============ ===================== ===================== ======= ==========================================
Region       x (um)                y (um)                Limit   Content
============ ===================== ===================== ======= ==========================================
West column  16.32 to 701.81       11.34 to 1,350.19     40%     carrier 0 pair (south), carrier 1 pair,
                                                                 u_comb_b0 at the north end; the pairs'
                                                                 channel logic; channels open east
East column  1,532.59 to 2,218.08  11.34 to 1,350.19     40%     carrier 2 pair, carrier 3 pair,
                                                                 u_comb_b1; channels open west
South spine  701.81 to 1,532.59    11.34 to 551.34       50%     APB slave, synchronizers and
                                                                 configuration registers, clock entries,
                                                                 the weighted sum (active weights,
                                                                 products and partial sums, E14 to E17)
North spine  701.81 to 1,532.59    551.34 to 1,477.98    65%     map engine (E4 to E7) about the carrier 1
                                                                 and 3 mouths, join, rank by counting and
                                                                 selection (E10 to E13), combiner logic
                                                                 and read register, history buffers under
                                                                 the history pins
West strip   16.32 to 701.81       1,350.19 to 1,477.98  50%     intake and the vid_in buffer beside the
                                                                 video in pins, u_comb_b0's DOUT buffers
East strip   1,532.59 to 2,218.08  1,350.19 to 1,477.98  50%     output stage and the vid_out buffer beside
                                                                 the video out pins, u_comb_b1's DOUT
                                                                 buffers
============ ===================== ===================== ======= ==========================================

The intake and the output stage stay in their strips through global
placement. The units of the spine are placed by timing and wire length, and
the table gives where they stand in the released layout. The weighted sum
stands beside the configuration registers whose weights it multiplies, and
the map engine between the four channel mouths. The first arrangement kept
every unit in its planned region, the whole map engine in the south spine
and the integrator above it, and failed at global route, because each unit
spread over its region (*Run record: release 2.3, scd in the compact
outline*, run T1). The first synthesis's area by unit and each region's
density at global route are given in that record.

Every macro has a 10 um halo. Soft blockages 40 um deep keep the placer's
logic out of the four channel mouths, and a soft blockage of four rows
along the south pins keeps room for their buffers and diodes and for both
clock entry buffers. Four blockages limit the cell density to 20%, each
80 um wide: one in front of the carrier 1 and one in front of the carrier 3
channel mouth, 40 um beyond the channel at each side, which keep tracks for
the routes into those channels in the crowded middle of the spine, one at
the corner where the west strip meets the spine, from 40 um below the strip
to four rows below the core's edge, through which the intake's outputs leave
the strip, and one over the strip's east end above u_comb_b0, along whose
top edge the bank's own pin nets run to that corner. The 40 um gaps between
the two pairs of a column and below each combiner bank face no pins, and
have no rows, because a cell there could reach the spine only through the
gap's mouth. The router keeps 30% of Metal2 to Metal4 back for the detailed
router and 15% of Metal5, which carries no cell pins, so that the west
strip's mouth holds the bank's pin nets, the intake's outputs and the
strip's clock branches.

The history pins stand across the middle of the north edge, interleaved in
and out by bit, as in scd. The video pins stand in the north strips, video
in on the west edge and video out on the east edge, on Metal3 at 5.88 um,
so that every port cell stands within 25 um of its pin. The clk pin stands
at the middle of the south edge, the APB pins and pclk west of it and the
resets and test pins east of it.

Metal5 runs east and west over the columns between the grid's straps, so
the spine carries every north-south route. The nets that cross the line
between the south and north spine and the mouths of the north strips are
listed below, as ``scripts/gap_traffic.py`` counted them on the release
2.6 layout, grouped by their port or by the unit that most of their cells
belong to, with repeater and clock-tree nets apart.

==================== ===== ===========================================================
Passage              Nets  Traffic
==================== ===== ===========================================================
Spine at y = 551.34  613   integrator 286, repeaters 168, map engine 111, APB 41
West strip mouth     257   repeaters 185, intake 45, map engine 15, integrator 9
East strip mouth     164   repeaters 104, integrator 58
==================== ===== ===========================================================

The spine's line carries the configuration from the APB registers to the
units, the weighted sum's inputs from the selection, and the map engine's
routes to the carrier 0 and 2 channels. The strips' mouths carry the
combiner banks' DOUT, buffered at the pins, to the read register in the
spine, with the intake's E1 outputs in the west and the output stage's
inputs in the east.

13.4 Read cycles
----------------

The map read cycle is scd's (section 8.1): each pair's read register stands
in its channel at the pins. The combiner read register takes both banks'
DOUT in every bit, and the banks stand about 830 um apart across the spine,
so the farthest leg of that read is about 1.1 mm of wire, buffered in the
strips at the pins. Both banks are mirrored, so bit i's two pins stand about
1,515 um apart, and a read register bit placed nearer one bank lengthens the
other leg. The read's margin therefore comes from the clock.

At 130 MHz each macro must lead the registers that capture its read data by
about 1 ns, as the setup check takes it: the registers' clock early and the
macro's late. The layout takes the clock lead from the registers' side. Each pair
channel's 32 read registers, and the combiner's, stand behind a clock gate of
their own (section 7.3), and buffers between the register tree and that gate
clock them later, until every macro that they read leads them by 0.85 ns on
the tree stage's estimates. The macros' own branch is the tree builder's from
the clk entry buffer, as in release 2.3, so port A (address and enable from
the intake's E1 registers and advance) and port B keep their timing. The
read registers' only other paths are the copies into E4, which keep
2.39 ns or more at 130 MHz (``make compact-read-clock``), and their hold at
the fast corner takes DOUT's
fastest arc of about 2.35 ns.

A macro branch split from the read registers' branch near them cannot give
that lead. The registers' branch below their clock gate is 0.53 to 0.74 ns
long in the compact layouts, so a macro clocked from a point near the gate
leads them by less, and a dedicated branch from the clk entry, three to
five buffers deep, left the combiner banks, about 2 mm from the clk pin,
0.42 ns ahead (*Run record: release 2.4, scd-compact at the 130 MHz grade*,
runs T1 and A3).

The read cycle of the released layout at both grades is given below, from
the sign-off command's parasitics at the slow corner. The leads are the
smallest of any macro over its own read registers.

=================================================== =========== ===========
Item                                                115 MHz     130 MHz
                                                    (ns)        (ns)
=================================================== =========== ===========
Period less setup uncertainty                       8.395       7.392
Lead, registers early and macro late                0.900       0.900
Lead, both late                                     1.196       1.196
Worst combiner read (u_comb_b0)                     +1.372      +0.369
Worst map read (u_map_c1_b0)                        +1.710      +0.708
Worst setup at a port-A input (u_map_c2_b0, A_ADDR) +1.648      +0.645
Worst setup at a port-B input (u_map_c3_b0, B_DIN)  +2.210      +1.207
Read registers' hold at the fast corner             +1.755      +1.755
=================================================== =========== ===========

The routed repair keeps 0.30 ns of setup slack at 130 MHz, as scd's: no path
may end routing within 0.3 ns of failing, and the reads, which no cell
change moves, are among the worst paths.

The ready cone of vid_in_ready and the E1 registers are left where the
placer puts them in the west strip. Every input of the cone is an intake
register, and e1_cell and e1_valid also drive port A of all ten macros
through advance, so pulling them toward the pin would lengthen those paths.
With the macros' branch unchanged, vid_in_ready keeps +0.588 ns at 130 MHz
and port A +0.645 ns.

13.5 Power and drop
-------------------

The compact level has scd's netlist and workload, so its goals are scd's:
621,340 um2 of cells, 48.00 mW at 115 MHz in ``signoff/scd_compact.toml``
and 54.9 mW at 130 MHz in ``signoff/scd_compact_130.toml``. The workload is
cycle-identical at both grades, so power at 130 MHz is at most the 115 MHz
figure times 130/115 (scd measured 1.127), and a layout within 48.00 mW at
115 MHz is within about 54.3 mW at 130 MHz. The 115 MHz goal is therefore
the one that binds, and the repair for 130 MHz upsizes nothing that is
already met. The integrator's power stands in the 830 um
spine instead of scd's north band across the core, so the static drop is
judged on the level's own layout, fed from the chip's straps every 100 um on
each rail (``signoff/scd_compact.feed.toml``).

13.6 Test
---------

The compact level has scd's scan structure (eight chains in clk and one in
pclk), capture on tclk with the same-edge hold between the domains of at
least 0.128 ns, and the capture SDC in its hand-off. No chain starts or ends
on a read register, which the tree clocks late (section 13.4), because the
scan pins' registers are held to the port skew bound. Capture runs on the
tester's clock at both grades, so the same-edge hold is one figure for both.
Its spare clusters follow section 10. Three compact layouts are released
bases, release 2.3's sold at 115 MHz and those of releases 2.4 and 2.6 at
115 and 130 MHz. Release 2.3's is built from a tree of commit d7fe766 by
that commit's own make at level scd-compact, in a folder of its own, as
1.4's is, and ``make LEVEL=scd-compact eco-base BASE=2.3-compact`` checks
its final DEF against the SHA-256 recorded in ``eco/bases.tcl``, which
begins 316db5e9. Release 2.4's is built in the same way from a tree of
commit 2a140e4 (``BASE=2.4-compact``, SHA-256 dafc8cc0...). Release 2.6's
is the head's compact build, ``BASE=2.6-compact``, whose SHA-256 begins
e0113cb0. ``make LEVEL=scd-compact eco-checksum-bad`` with any of the three
gives the check a DEF with one cell moved, which must stop it, and ``make
signoff`` runs all six commands. A change on release 2.3's compact base is judged by
``signoff/scd_compact_eco.toml`` at 115 MHz, and one on release 2.4's or
2.6's by that file and ``signoff/scd_compact_eco_130.toml`` (section 11.3).
