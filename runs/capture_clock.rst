.. ============================================================================
.. capture_clock.rst : test capture on one clock and matched clock trees
.. ============================================================================

=================================================
Run record: test capture on one test clock of scd
=================================================

1. Starting point
=================

Release 1.1 (commit 644104a) timed mode capture with clk and pclk as two
asynchronous clocks of 40 ns. ``scan_en`` had an input delay of 0 to 10 ns
on each, so each clock's delay also reached the other domain's loads. The
sign-off command bounds every path between two clocks by a
``set_max_delay`` and holds every bound to the specification's crossing
bound of 8.695 ns, which no bound could meet for a 10 ns window. That limit
item stood open, listed as a fault of the command, which it was not: the
two-clock model was wrong, since the tester drives both clock ports from one
timebase.

2. One clock on the 1.1 layout
==============================

Run T1 timed the release 1.1 layout (``build/flow`` of that release) with
the new capture constraints: one clock, tclk, of 40 ns on both clock ports,
setup uncertainty 0.6 ns and hold 0.05 ns, every port budget and the
``scan_en`` window counted from tclk's mean register arrival, and both resets
and ``test_mode`` held by case analysis. The command was
``signoff run signoff/scd.toml -D build=BUILD_1_1 --only slack``. Setup
passed at every corner. Hold failed in capture only:

::

  fail hold/capture/slow_1p08V_125C: -0.3842 ns (at least 0), u_apb.shadow_dev_rate[1]$_DFF_PP0_/Q
       to u_apb.stg_dev_rate[1]$_DFF_P_/D; 242 of 16042 endpoints miss, by 56.57 ns in all
  fail output_hold/capture/slow_1p08V_125C: -0.11708 ns (at least 0), u_apb.apb_prdata[27]$_DFF_PP0_/Q
       to apb_prdata[27]; 15 of 193 endpoints miss, by 1.067 ns in all
  fail hold/capture/fast_1p32V_m40C: -0.19934 ns (at least 0), u_apb.g_stat[4].weight[7]$_DFF_PP0_/Q
       to u_apb.stg_weight[39]$_DFF_P_/D; 264 of 16042 endpoints miss, by 39.06 ns in all
  fail output_hold/capture/fast_1p32V_m40C: -0.10105 ns (at least 0), u_apb.apb_prdata[27]$_DFF_PP0_/Q
       to apb_prdata[27]; 35 of 193 endpoints miss, by 1.939 ns in all

The typical corner failed alike (-0.269 ns at 256 endpoints, -0.110 ns at
21 outputs). The mean late arrival at the register clock pins, on the
sign-off command's parasitics of the 1.1 release run (``make skew``, whose
table now also has a row for the 260 staging registers of the APB unit),
shows the cause:

=========== ========== ========== ==========
Registers   Slow (ns)  Typical    Fast (ns)
                       (ns)
=========== ========== ========== ==========
clk, 4,697  2.117      1.354      0.918
pclk, 411   1.430      0.899      0.598
staging,    2.156      1.362      0.903
260 of clk
=========== ========== ========== ==========

pclk's tree, which is small, clocked its registers 0.69 ns ahead of clk's
mean at the slow corner and 0.32 ns at the fast corner. A pclk shadow
register clocked at 1.25 ns into a staging register clocked at 2.17 ns has
0.92 ns of clock skew against a short data path. The staging registers sit
behind the clock gate ``u_apb.u_staging_gate``, and their subtree reached
them within 0.04 ns of clk's mean at every corner (the late ones within
0.07 ns), so the skew lay in pclk's tree and not in the staging subtree. The
APB outputs failed for the same reason: their budgets now count from
tclk's mean, which is clk's, while pclk launches them 0.69 ns earlier.

3. Fix
======

The clock tree stage (``flow/cts.tcl``) now adds buffers between the pclk
port and its tree root, one at a time, while each brings pclk's mean
register arrival nearer clk's at the slow corner, and keeps the diode on
the port net. The functional timing does not depend on that delay, since
the crossings are bounded without clock latency and each domain's port
budgets count from its own mean arrival. The staging subtree was left to
the tree builder, since it already lies at clk's mean. The hold repair
after the tree and the one at global route then run again under the capture
constraints, so that the remaining same-edge hold between the domains is
repaired. The session switches constraints by deleting every clock, which
also deletes the port delays and exceptions that name them, and by taking
off the case analysis.

Two candidates were run through ``make signoff`` in a scratch build:

====== ======================================== ========== ========== ======== ========== ======
Run    Delay step                               Setup,     Hold,      Cell     Power      Idle
                                                func slow  worst      area     (mW)       ratio
                                                (ns)       (ns)       (um2)
====== ======================================== ========== ========== ======== ========== ======
T2     8 sg13g2_buf_8, pclk 0.002 ns after clk  +0.773     +0.065     621,100  48.31      12.5%
T3     6 sg13g2_buf_2, pclk 0.020 ns after clk  +0.864     +0.102     637,439  48.27      12.3%
====== ======================================== ========== ========== ======== ========== ======

Both passed every check of the command but ``record``, whose figures
(exception count, excepted endpoints and the longest ``set_max_delay``,
now 8.695 ns in every mode) had moved with the constraints. T2's idle power
rose from 3.89 to 4.24 mW. A chain of buf_8 cells toggling at 50 MHz was
the first suspect, so T3 used buf_2 cells. Its idle power fell only to
4.17 mW, so the chain was not the cause: the idle power report's clock group
rose from 2.02 mW (1.1) to 2.24 mW, and the tree that the tree builder made
on the new placement holds 412 sg13g2_buf_8 and 135 sg13g2_buf_2 cells
against 336 and 379 in 1.1, with the same clock wire length (194,456 against
195,429 um). T3 is kept, being the better of the two in setup, hold and
power. The flow settles each run's placement and repair anew, so the two
candidates also differ in the repair buffers.

4. After the fix
================

On T3, which is the layout of release 1.2 (*Run record: release 1.2 of
scd*), the mean arrivals on the command's parasitics are as follows.

=========== ========== ========== ==========
Registers   Slow (ns)  Typical    Fast (ns)
                       (ns)
=========== ========== ========== ==========
clk, 4,697  2.101      1.341      0.907
pclk, 411   2.089      1.310      0.875
staging,    2.073      1.315      0.882
260 of clk
=========== ========== ========== ==========

The hold of mode capture, at each corner, before (T1 on the 1.1 layout)
and after (T3) is given below.

=================================== ============= =============
Figure                              1.1 layout    1.2 layout
=================================== ============= =============
Hold WNS, capture, slow (ns)        -0.384        +0.270
Hold WNS, capture, typical (ns)     -0.269        +0.172
Hold WNS, capture, fast (ns)        -0.199        +0.102
Output hold WNS, capture, slow      -0.117        +0.601
(ns)
Output hold WNS, capture, fast      -0.101        +0.207
(ns)
Endpoints missing hold, slow /      242 / 264     0 / 0
fast
=================================== ============= =============

``make domain-hold`` gives the worst same-edge hold between the two
domains in capture, on the command's parasitics:

::

  1.1 layout
  slow     pclk to clk    411 to  4697 registers, worst hold  -0.385 ns at u_apb.stg_dev_rate[1]$_DFF_P_/D
  slow     clk  to pclk  4697 to   411 registers, worst hold   0.924 ns at u_apb.detect_copy[6]$_DFF_PP0_/D
  fast     pclk to clk    411 to  4697 registers, worst hold  -0.199 ns at u_apb.stg_weight[39]$_DFF_P_/D
  fast     clk  to pclk  4697 to   411 registers, worst hold   0.372 ns at u_apb.u_clk_reset_sync.first_stage$_DFF_PP0_/D
  1.2 layout
  slow     pclk to clk    411 to  4697 registers, worst hold   0.563 ns at u_apb.copy_command[0]$_DFFE_PP0P_/D
  slow     clk  to pclk  4697 to   411 registers, worst hold   0.316 ns at u_apb.detect_copy[30]$_DFF_PP0_/D
  fast     pclk to clk    411 to  4697 registers, worst hold   0.144 ns at u_apb.u_pclk_reset_sync.first_stage$_DFF_PP0_/D
  fast     clk  to pclk  4697 to   411 registers, worst hold   0.128 ns at u_apb.detect_copy[30]$_DFF_PP0_/D

The worst hold of the mode is now inside a domain, on scan paths shared
with func. The repair under capture's constraints inserted 224 hold buffers
after the tree and 866 at global route, 1,090 in all, and the routed repair
of the ECO stage 357 more under the flow's constraints. They are most of the
25,387 um2 of cell area that 1.2 adds to 1.1 (hold buffers 26,171 um2
against 11,587 um2).

5. Hand-off models
==================

``make handoff-check`` then failed the capture models by 0.51 ns (slow) and
0.26 ns (fast) on every APB port: the model writer relates every arc of a
clock to the clock's first source pin, so with tclk on both ports every arc
of the pclk domain was written against ``clk``. The capture models are now
written from the capture constraints with tclk split into one clock of the
same period on each port (``flow/handoff.tcl``), and the read-back, which
times them under tclk against the flat block, passes with a largest
difference of 6.8 ps (slow) and 3.2 ps (fast). The hand-off SDC of capture
keeps tclk.

6. Not done
===========

The tree stage matches the means at the slow corner only. At the fast
corner pclk's registers are clocked 0.032 ns ahead of clk's mean, which the
hold repair covers. No figure of T1 to T3 was measured on silicon, and the
same-edge hold between the domains was not checked with any clock-pin skew
of a chip.
