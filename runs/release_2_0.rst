.. ============================================================================
.. release_2_0.rst : release 2.0, the 130 MHz grade, trials and results
.. ============================================================================

=====================================================
Run record: release 2.0 of scd, the 130 MHz grade
=====================================================

1. Release
==========

Release 2.0 is a faster speed grade of the block: clk at 130 MHz
(7.692 ns) in mode func, with the function, the 18-cycle latency, the
macros, the outline, the pins, the other clocks, the uncertainties and the
port budgets of release 1.4. One layout, built for 130 MHz, is signed off at
both grades: configuration scd at 115 MHz and scd-130 at 130 MHz. The RTL,
testbench and model are those of release 1.4. The flow differs from 1.4's
in the constraints of the grade, the macro branch of the clock tree and the
routed repair's setup margin.

The release runs are listed in section 6, the trials that led to the flow in
section 2.

2. Trials
=========

Every trial ran the whole flow from synthesis with four threads, and the
sign-off command timed its layout in the timing and power groups at both
grades. The trials are listed below.

===== ============================================================ ==========
Run   Flow                                                         Layout
===== ============================================================ ==========
F0    release 1.4's flow with the period and the bounds at         first run
      7.692 ns (*Run record: first run of scd at 130 MHz
      (run F0)*); commit 7137d09 rebuilt the same DEF
T1    F0 with the macro branch balanced on each macro's lead over  commit
      its own read registers                                       34c8bc3
T2    T1 with the routed repair's setup margin at 0.30 ns          commit
                                                                   e3825d6
===== ============================================================ ==========

Their figures are given below, setup at the slow corner in mode func and
hold at the fast corner, from the sign-off command.

===================================== ========== ========== ==========
Figure                                F0         T1         T2
===================================== ========== ========== ==========
Setup at 130 MHz (ns)                 +0.397     +0.519     +0.512
Setup at 115 MHz (ns)                 +1.400     +1.522     +1.515
Hold, fast (ns)                       +0.051     +0.055     +0.053
Smallest read lead, late (ns)         0.645      0.759      0.758
Cell area (um2)                       603,390    603,130    602,305
Workload power at 130 MHz (mW)        53.20      53.15      53.16
Busiest 50 um tile at global route    78%        77%        77%
===================================== ========== ========== ==========

The read lead is the macro clock pin's late arrival less the late arrival
at the earliest register that captures its read data, the smallest over the
ten macros, from ``make endpoint-classes`` on sign-off's parasitics at the
slow corner.

3. Causes and fixes
===================

Run F0 had no endpoint below zero and none within 0.3 ns at global route
or at sign-off. The reads were the worst class at +0.393 ns, and every read
path is three cells behind the macro's clock to DOUT with at most 4 ps of
wire. Their slack is set by how far the macro's clock leads the register
that captures the data. The tree stage balanced the macro branch to 0.70 ns
on the mean of all registers, and the read registers in the pair channels
are clocked ahead of that mean, so the c1 pair led its own read registers by
0.645 ns and the c0 pair by 0.675 ns. No class was limited by its wires, so
placement was left as it was. No path asked for an RTL change.

In T1 the tree stage adds delay buffers at the root of the macro branch only
while every macro still leads its own read registers by 0.70 ns, and on the
routed wires one comes out again while any leads by less. The branch now
has four delay buffers, where F0 had five. The tree stage put the smallest
lead at 0.768 ns (u_comb_b1) on placement estimates and the routed stage found 0.709 ns
on extracted wires, so no buffer came out. Every read gained about 0.12 ns,
and the mean lead rose from 0.733 to 0.833 ns at the tree stage. Hold at
the macro inputs and at the read registers was repaired as before, and the
block's worst hold at the fast corner went from +0.051 to +0.055 ns.

The routed repair kept 0.80 ns of setup in release 1.4, release 1.3's worst
slack less 0.06 ns at 115 MHz. At 130 MHz no path can reach that: the
reads, at about +0.5 ns, are set by the macro lead. In T1 the repair found
174 endpoints under 0.80 ns, upsized cells for 7 ps, and could not go
further. T2 sets the margin to 0.30 ns, so that routing leaves no path
within 0.3 ns of failing. The repair then touched no setup path, the
worst slack fell by 7 ps and the cell area by 825 um2. The recovery after
the tree keeps 0.6 ns, because what a path loses from the tree stage's
estimates to routed wires is wire and extraction error, which does not scale
with the period. The hold and same-edge margins are those of release 1.4.
T2 is the released flow.

4. Against release 1.4
======================

The table below compares release 2.0 at both grades with release 1.4, from
the sign-off command's runs of the release (R1 for 2.0, run R1 of the 1.4
record for 1.4) and the reports of section 6. Setup is in mode func unless
named.

=========================================== ============= ============= =============
Figure                                      1.4,          2.0,          2.0,
                                            115 MHz       115 MHz       130 MHz
=========================================== ============= ============= =============
Setup WNS, func, slow / fast (ns)           +0.801 /      +1.515 /      +0.512 /
                                            +2.727        +2.867        +1.864
Setup and recovery WNS, shift, slow / fast  +2.067 /      +3.171 /      +2.168 /
(ns)                                        +6.078        +6.520        +5.517
Setup WNS, capture, slow (ns)               +23.148       +23.716       +23.716
Hold WNS, func, slow / typical / fast (ns)  +0.205 /      +0.200 /      +0.200 /
                                            +0.119 /      +0.124 /      +0.124 /
                                            +0.053        +0.053        +0.053
Hold WNS, shift, slow / fast (ns)           +0.215 /      +0.240 /      +0.240 /
                                            +0.053        +0.053        +0.053
Hold WNS, capture, slow / fast (ns)         +0.205 /      +0.200 /      +0.200 /
                                            +0.053        +0.053        +0.053
Same-edge hold between the domains, fast,   +0.206 /      +0.174 /      +0.174 /
pclk into clk / clk into pclk (ns)          +0.165        +0.155        +0.155
Endpoints of clk within 0.3 ns of zero      0             0             0
Worst read (ns), and the smallest read      +1.345,       +1.515,       +0.512,
lead, late against late (ns)                0.719         0.758         0.758
Cell area (um2)                             603,243       602,305       602,305
Workload power, typical (mW)                47.17         47.18         53.16
Clock tree and gates (mW)                   7.66          7.54          8.49
Idle power / full load                      12.3%         not run       11.7%
Clock buffers of the tree stage, clk /      935 / 142 /   951 / 161 /   951 / 161 /
pclk / macro branch                         19            19            19
Delay buffers on the macro branch           4             4             4
clk insertion, mean at the registers, slow  2.107 /       2.179 /       2.179 /
/ fast (ns)                                 0.905         0.911         0.911
SRAM clock pins, mean, slow (ns)            n/a           1.442         1.442
Clock pin load, clk, slow / fast (fF)       13.38 / 13.99 12.40 / 13.22 12.40 / 13.22
Clock pin load, pclk, slow / fast (fF)      12.92 / 13.63 12.34 / 13.17 12.34 / 13.17
Entry buffer from its pin, clk / pclk (um)  24.4 / 20.7   17.4 / 16.9   17.4 / 16.9
Spare reach, worst, and complete clusters   142.9 um, 104 143.2 um, 104 143.2 um, 104
Static drop, typical, 100 um feed           0.066%        0.084%        0.095%
Busiest 50 um tile at global route          72%           77%           77%
=========================================== ============= ============= =============

The power, drop and idle figures of each column are taken at that grade's
period, so the 130 MHz column draws 13% more current on the same layout.
The idle ratio is measured at the layout's grade alone. The read figures
come from ``make endpoint-classes``, which gives 1.4's reads at 115 MHz on
the 1.4 layout and sign-off parasitics. The busiest tile is the congestion
map of ``make report`` (``scripts/congestion_map.py``), as for 1.4; the
router's own tightest area of 28.8 um was 86% on the 2.0 layout and 89%
on the 1.4 layout.

5. Losses against 1.4
=====================

Against release 1.4 at 115 MHz, no setup or hold figure at a signed-off
corner lost more than 0.1 ns. Hold lost 5 ps at the slow corner in modes
func and capture (+0.205 to +0.200 ns), and the smallest same-edge hold
between the domains fell from +0.165 to +0.155 ns at the fast corner,
above the 0.128 ns that the integration notes give as the allowed pin
skew. The busiest global-route tile rose from 72% to 77%, under 90%.

Setup in mode shift gained 1.1 ns at slow (+2.067 to +3.171 ns at 115 MHz),
because the layout is built for the 130 MHz reset bound of 7.692 ns. At
130 MHz shift keeps +2.168 ns, against the estimate of about +1.06 ns made before the work.

6. Runs of the release
======================

The release was run in one clean clone of commit 56a1d8d. Its final DEF has
the SHA-256 that ``eco/bases.tcl`` records for release 2.0, the same as that
of C1. The runs are listed below, with the labels that the integration notes
use.

===== ================================================ ===== ===================================
Run   Command                                          Time  Result
                                                       (s)
===== ================================================ ===== ===================================
R1    ``make signoff``                                 2,023 ``SIGNOFF PASS scd: 30 passed`` and
                                                             ``SIGNOFF PASS scd-130: 30
                                                             passed``; scan 9 of 9, reset 0
                                                             unknown, idle 11.7%, pin loads
                                                             within 20 fF, both bases checked
                                                             and both moved-cell cases stopped
R2    ``signoff run signoff/scd_edgefeed.toml          about power and ir passed, 0.365% at
      --only power,ir -j 4``                           540   130 MHz
R3    ``make skew`` on sign-off's parasitics and       n/a   18 rows; same-edge hold at least
      ``make domain-hold``                                   +0.155 ns
R4    ``make handoff``, ``make handoff-check`` and     n/a   views written; 5 of 5 read back,
      ``make handoff-check-bad``                             six SDC views and the grid trial
                                                             included; each broken view fails
R7    ``make antenna-strict``                          1,253 0 markers in 31 rules
R8    ``signoff run signoff/scd_fulldeck.toml``        2,416 ``SIGNOFF OPEN``, drc open on
                                                             TM2.c alone, record passed
R9    ``signoff run signoff/scd.toml --release`` and   about both ``SIGNOFF PASS``, 30 passed
      the same with ``signoff/scd_130.toml``, side by  1,090
      side
R10   ``make worst-paths`` at both grades              n/a   tables equal to those of C1
R11   ``make endpoint-classes`` at both grades         n/a   0 endpoints below zero or within
                                                             0.3 ns at 130 MHz
===== ================================================ ===== ===================================

The closing lines of the sign-off runs were these:

::

  R1  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
      figures: ... power_mw=47.18 period_ns=8.695 setup_slack_ns=1.5153 hold_slack_ns=0.052555 ...
  R1  SIGNOFF PASS scd-130: 30 passed; not applicable: frozen, rebuilt, levels, faults
      figures: ... power_mw=53.163 period_ns=7.692 setup_slack_ns=0.51233 hold_slack_ns=0.052555 ...
  R8  SIGNOFF OPEN scd-fulldeck (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
  R9  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  R9  SIGNOFF PASS scd-130: 30 passed; not applicable: frozen, rebuilt, levels, faults

The reports of R3, R10 and R11 were compared with those of run C1, from
which the integration notes and *Run record: worst paths and clock slew of
scd* took their figures, and are equal line for line but for the tables
that the worst-path report gained after C1 and the names of the parasitics
folders. After the release, a config comment changed the hash of every
stage's inputs, and a rebuild from the flow of commit 333b6a1 wrote the same
final DEF (SHA-256 c2171d33...), on which ``make eco-base BASE=2.0`` passed.
Commit 0fb0081 took an unused procedure out of the ECO stage, and that
stage, rebuilt, wrote the same DEF again.

7. Open items
=============

* The bench's run list at clk 7.692 ns (``make bench-130``) passes 11 of its
  12 runs. The commits run expects a second COMMIT of a sweep to be
  rejected, which at 130 MHz arrives after the staging lock has ended. The
  bench is held fixed, so the miss stands in ``signoff/pending`` as
  ``bench-130`` (*Sea-Clutter Decorrelator: Test Plan*, section 11.3). The
  sign-off command runs the run list at 8.695 ns in both configurations.
* TM2.c stays the one pending row of the full deck.
* The rtl check leaves a number of the integrator's rank registers on random
  cycles that varies from run to run: 359 of 18,634 compare points in the
  scd run of R1 and 650 in its scd-130 run.
* The hold margin of 0.10 ns on the SRAM inputs was not tried lower, and the
  routed repair's margin was tried at 0.80 and 0.30 ns only.
* The macro branch's floor of 0.70 ns was not raised toward 1.0 ns: the
  reads keep +0.512 ns at 130 MHz with it.
