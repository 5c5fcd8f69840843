.. ============================================================================
.. release_1_4.rst : release 1.4 of scd, area and power taken back
.. ============================================================================

==================================
Run record: release 1.4 of scd
==================================

1. Release
==========

Release 1.4 takes the rule of release 1.3 into the RTL: the detection flag
is cleared on the cell beat that carries ``vid_out_last``, ahead of the
vid_out buffer, and the detections counter skips that cell (*Sea-Clutter
Decorrelator: Specification*, section 11). The bench and model in ``tb/``
are those that release 1.3's patches gave, byte for byte, and were not
changed. It then takes back the cell area and power that release 1.2 spent,
on the same outline, locked limits, modes and budgets, and drives each
clock pin from an entry buffer. *Run record: cell area of release 1.2
against 1.1, by cause* attributes the 25,387 um2 that release 1.2 added:
10,963 um2 of setup repair, nearly all on ``scan_en`` and ``test_mode``
paths that no signed-off mode times, and 14,575 um2 of hold repair.

2. Causes and fixes
===================

The fixes below went into the flow, each at the cause that a run showed.
Section 3 lists the runs.

* The flow's constraints timed ``test_mode`` and ``scan_en`` with 4.0 ns of
  input delay after clk's mean arrival, and the bound of 8.695 ns on the
  crossings left their paths to pclk's registers about 2.3 ns. No mode times
  ``test_mode`` as a signal, and only capture times ``scan_en``, with 29 ns
  to spare. ``test_mode`` now has no input delay and stays free, so the
  reset bypass behind it is timed from the resets as shift times it, and
  ``scan_en``'s maximum is taken at the clock edge. With the folded RTL
  alone (X0) global routing stopped on these paths at -0.494 ns; after the
  fix (X1) the repair after the tree inserted 32 buffers where release 1.2's
  inserted 2,080.
* The hold repair pads ends that already meet the margin, and each of the
  three repairs pads again on its own estimates. Repairing to the margin
  alone (X11) cut the hold buffers from 2,429 to 1,224.
* The tree builder spent skew on data paths, which the hold repair paid
  for; the trees are now balanced without it (X5: 2,987 to 2,060 hold
  buffers). A skew target of 0.25 ns, which the tree's report of release 1.3
  named as the limit that leaves room, took 0.67 mW of clock power off the
  target of 0.15 ns (C5 to C6), and the routed repair keeps 0.8 ns of setup
  slack, which the balanced tree had taken from a map-engine path (C7).
* Setup slack beyond 0.6 ns after the tree goes back to smaller cells
  (X4: 3,852 um2).
* The same-edge hold between the domains in capture is repaired to 0.17 ns
  on global-route estimates and again on the extracted routed wires, since
  routing moved it by up to 0.05 ns (C3, C4).
* The folded RTL's netlist gave a core one site narrower at 53%, so the core
  is now held at the released 2,341.44 x 1,561.14 um (C2, C3).
* Each clock pin drives one sg13g2_buf_8 entry buffer on the free site
  nearest its pin, and the trees, the SRAM branch and pclk's delay start
  at it. The port check holds the entry buffers with the other port
  buffers, and fails on a layout with the clk entry 200 um away.

3. Runs
=======

The trial runs below ran the flow in copies of the working tree at the
commits named in the run table; cell area is that of the attribution
script's dump of the final database (antenna diodes in, fill out), and the
same-edge hold is ``scripts/domain_hold.tcl`` on the flow's own extraction
at the fast corner (for C7, ``make domain-hold`` on sign-off's parasitics,
R3). C runs are full ``make signoff`` runs, whose figures are sign-off's.

===== ============================================= ========== ====== =============== ==========================
Run   Change against the run before                 Cell area  Hold   Same-edge hold  Result
                                                    (um2)      cells  pclk/clk into
                                                                      the other (ns)
===== ============================================= ========== ====== =============== ==========================
X0    the RTL fold alone                            n/a        n/a    n/a             global route stopped: 1
                                                                                      overflow, setup -0.494 ns
X1    test controls timed as the modes do           621,153    3,680  n/a             final port check failed:
                                                                                      no buffer on test_mode
X2    test_mode's port buffer, entry buffers        614,819    2,987  0.141 / 0.180   kept
X3    X2, estimate stages' hold margin 0            616,555    3,273  0.123 / 0.169   dropped: more buffers
X4    X3 with recovery to 0.3 ns                    612,703    2,993  n/a             recovery kept
X5    X2, trees without skew on purpose             610,912    2,060  0.193 / 0.126   kept
X6    X2, -may_skew 0 -useful_skew 0                614,819    2,987  0.141 / 0.180   same DEF as X2, dropped
X7    X5, hold repaired on the routed layout alone  619,498    3,230  n/a             dropped
X8    X5, domains' margin 0.15 ns at both stages    617,582    2,791  0.288 / 0.226   dropped: 6,670 um2
X9    X5, recovery 0.3, domains' margin 0.10 ns at  612,122    2,429  0.161 / 0.204   kept
      global route
X10   X9 with the domains' margin at 0.05 ns        612,284    2,689  0.127 / 0.154   dropped
X11   X9, hold repaired to the margin alone         600,879    1,224  0.091 / 0.097   kept
X12   X11, domains' margin 0.17 ns                  603,655    1,354  0.188 / 0.179   sign-off stopped: net and
                                                                                      instance both clk_entry
C1    X12, entry output net renamed                 603,655    1,354  n/a             setup 0.682 ns, 0.182 ns
                                                                                      below release 1.3
C2    C1, recovery to 0.45 ns                       603,792    1,298  n/a             setup 0.869 ns; die one
                                                                                      site narrower
X13   C2, tree evened by skew after building        603,647    1,288  n/a             the tool undid clk's round
C3    C2, released core kept                        601,225    1,006  0.118 / 0.183   same-edge below 0.128 ns
C4    C3, capture's hold repaired on routed wires   601,483    1,033  0.171 / 0.183   setup 0.746, 2.626 ns
X14   C4, sg13g2_buf_4 leaves, recovery to 0.6 ns   604,275    1,275  n/a             clock power up 0.13 mW
C5    C4, recovery to 0.6 ns, test_mode free        605,777    1,287  n/a             power 48.039 mW, over
C6    C5, skew target 0.25 ns                       603,223    1,107  n/a             power 47.172 mW; setup
                                                                                      0.549 ns
X15   C6 with a skew target of 0.20 ns              603,223    1,107  n/a             the same layout as C6
X16   C6 with skew on purpose in the tree           n/a        n/a    n/a             global route stopped: 1
                                                                                      overflow
C7    C6, routed repair keeps 0.8 ns of setup       603,243    1,107  0.206 / 0.165   released: section 4
===== ============================================= ========== ====== =============== ==========================

4. Against releases 1.3 and 1.1
===============================

The table compares the sign-off figures of the three releases, each from
``make signoff`` in a clean clone of its commit: 644104a (1.1), abffde6
(1.3, its change judged as ``scd-eco``) and aaf2728 (1.4, run R1 of section
6). The hold cells by class are the attribution script's classes on each
final layout (section 6, R11).

=========================================== ============= ============= =============
Figure                                      1.1           1.3           1.4
=========================================== ============= ============= =============
Setup WNS, func, slow / fast (ns)           +0.861 /      +0.864 /      +0.801 /
                                            +2.765        +2.817        +2.727
Setup and recovery WNS, shift, slow / fast  +5.929 /      +6.083 /      +2.067 /
(ns)                                        +7.514        +7.591        +6.078
Setup WNS, capture, slow / fast (ns)        +7.162 /      +21.990 /     +23.148 /
                                            +8.153        +24.503       +24.993
Hold WNS, func, slow / fast (ns)            +0.208 /      +0.269 /      +0.205 /
                                            +0.052        +0.102        +0.053
Hold WNS, shift, slow / fast (ns)           +0.237 /      +0.269 /      +0.215 /
                                            +0.052        +0.102        +0.053
Hold WNS, capture, slow / fast (ns)         +0.208 /      +0.269 /      +0.205 /
                                            +0.052        +0.102        +0.053
Same-edge hold, fast, pclk into clk / clk   n/a           +0.144 /      +0.206 /
into pclk (ns)                                            +0.127        +0.165
Hold buffers, count and area (um2)          1,347,        2,892,        1,107,
                                            11,590        26,178        13,980
Hold buffers between the domains            0             511           505
Hold buffers on input-port paths            408           398           150
Hold buffers on output-port paths           266           451           42
Hold buffers at register D pins             219           507           109
Hold buffers at scan inputs                 420           913           239
Hold buffers at SRAM inputs                 33            112           62
Hold buffers at reset pins                  1             0             0
Setup repair, net area (um2)                -1,403        9,560         -10,135
Cell area (um2)                             612,052       637,439       603,243
Workload power, typical (mW)                48.00         48.28         47.17
Clock tree and gates (mW)                   7.55          7.99          7.66
Idle power / full load                      11.5%         12.3%         12.3%
Idle power of the clock group (mW)          2.02          2.24          2.28
Clock tree cells, sg13g2_buf_2 / 4 / 8 /    379 / 501 /   135 / 505 /   154 / 601 /
16                                          336 / 52      412 / 43      285 / 68
Clock wire at the tree stage (mm)           185.4         184.3         184.2
Clock pin load, clk, slow / fast (fF)       90.5 / 81.1   87.1 / 78.4   13.4 / 14.0
Clock pin load, pclk, slow / fast (fF)      26.0 / 27.2   8.8 / 8.2     12.9 / 13.6
Spare reach, worst, and complete clusters   140.9 um, 104 206.6 um, 102 142.9 um, 104
Tightest global-route area                  89%           86%           72%
=========================================== ============= ============= =============

The hold buffers are classed by the most critical endpoint that each serves,
as *Run record: cell area of release 1.2 against 1.1, by cause* defines the
classes; the counts of 1.1 come from the same script's hold step on the 1.1
database, and those of 1.4 from R11. The setup repair's net area is the
attribution's, inserted less removed cells plus resizes at 5_repair and
8_timing; in 1.4 the recovery after the tree removed more than the repairs
added. The 1.4 clock tree cells include the two entry buffers; the clock
wire is the tree builder's own report of its three trees before routing.
The pin loads of 1.1 and 1.3 are those that their integration notes give;
the notes of release 1.2 gave 44.6 fF for clk, a figure that neither the
1.1 nor the 1.3 notes repeat, and it is not used here.

The final DEF of release 1.4 has the SHA-256
345b48e856be562c2fda0f4bb978f046fd97097d24834c04b27b614303191e32, the base of
the next metal-only change.

5. Losses against 1.3
=====================

Against release 1.3 the figures at the signed-off corners moved as below.
Each loss over 0.1 ns was diagnosed from the paths of the sign-off run (R1).

* Setup in mode func lost 0.064 ns at the slow corner (+0.864 to +0.801
  ns) and 0.090 ns at the fast corner (+2.817 to +2.727 ns), within 0.1 ns.
  In C1 and C6 the recovery and the balanced tree had taken 0.18 and 0.32
  ns; the recovery margin of 0.6 ns and the routed repair's setup margin of
  0.8 ns brought them back.
* Hold lost 0.064 ns at the slow corner (+0.269 to +0.205 ns) and 0.049 ns
  at the fast corner (+0.102 to +0.053 ns) in all three modes, within
  0.1 ns: the repairs no longer pad ends beyond the margin.
* Setup and recovery in mode shift lost 4.016 ns at the slow corner (+6.083
  to +2.067 ns) and 1.513 ns at the fast corner. The worst path runs from
  ``rst_n`` through the reset bypass to the history output registers,
  bounded at 8.695 ns. Releases 1.1 to 1.3 built that reset tree for
  ``test_mode``'s 4.0 ns budget after clk's mean arrival, which no mode
  uses, and the attribution puts 1,849 um2 of 1.2's added setup repair on
  those ``test_mode`` paths. The flow now times the bypass from the resets
  as shift does, and builds the tree for that bound. The loss was not
  restored: restoring it means timing a constraint that no mode uses, whose
  area this release takes back. In trial X14, with ``test_mode`` held by
  case analysis in the flow, the bypass went untimed and fell to +0.474 ns,
  which is why it is now timed.
* Setup in mode capture gained (+21.990 to +23.148 ns at slow).
* The tightest global-route area is 72%, against 86% in 1.3.

6. Runs of the release
======================

The release was run in one clean clone of commit aaf2728. Its final DEF has
the SHA-256 that ``eco/common.tcl`` records, the same as that of C7. The
runs are listed below, with the labels that the integration notes use.

===== ================================================ ===== ===================================
Run   Command                                          Time  Result
                                                       (s)
===== ================================================ ===== ===================================
R1    ``make signoff``                                 1,110 ``SIGNOFF PASS scd: 30 passed``;
                                                             own checks, clock pin loads and the
                                                             base checksum passed, and each
                                                             broken input failed
R2    ``signoff run signoff/scd_edgefeed.toml          388   power and ir passed, 0.326% VDD,
      --only power,ir -j 4``                                 0.335% VSS
R3    ``make skew`` on sign-off's parasitics, ``make   n/a   18 rows; smallest same-edge hold
      domain-hold``                                          +0.165 ns at fast
R4    ``make handoff``, ``make handoff-check``,        131   views written, 5 of 5 read back,
      ``make handoff-check-bad``                             each broken view failed
R5    ``make gds``, within R1                          n/a   filled GDS written
R7    ``make antenna-strict``                          923   31 rules, 0 markers
R8    ``signoff run signoff/scd_fulldeck.toml``, and   1,774 the first run failed its record
      again with ``--record``                                check for want of the
                                                             configuration's rows; the second
                                                             ended ``SIGNOFF OPEN``, drc open
                                                             on TM2.c alone
R9    ``signoff run signoff/scd.toml --release``       880   ``SIGNOFF PASS scd: 30 passed``
R10   ``make worst-paths``                             n/a   worst paths written
R11   ``make area-attribution BASE_FLOW_DIR=`` the     32    1.4 against 1.2: -34,196 um2, hold
      flow folder of the release 1.3 build                   buffers by class of section 4
===== ================================================ ===== ===================================

R1 ended as follows, with the goals of the configuration among its
checks::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS scd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_area_um2 | 6.0324e+05 (at most 6.1205e+05)
  power_mw | 47.171 (at most 48)
  eco: build/flow/final.def has the SHA-256 recorded at release 1.4
  eco-checksum-bad: a base DEF that differs from the release stops the change, as it must

After the release, commit 3ab210b ran the routed capture repair through the
procedure that the other capture repairs use and corrected flow comments,
and 36ed9b6 corrected a comment of the RTL. ``make final gds`` from those
scripts in a fresh copy (run V1) wrote the final DEF again with the SHA-256
above, so the release layout still builds from the final commit.

The attribution of R11 ran with the script of a later commit, which counts
the entry buffers with the port cells and splits the hold buffers of a
stage by the constraints read before them, since the 1.4 stages also log
hold buffers of the setup repair and of the routed capture repair. The same
script gives release 1.2's tables unchanged.

Against release 1.2, R11 attributes the -34,196 um2 as follows: setup repair
-19,695, hold repair under the flow's constraints -11,260, sizes of the hold
repairs at global route -1,504, the netlist of the folded RTL -1,052,
electrical repair -982, clock tree -343, hold repair under capture +552,
port and entry buffers +54, hold buffers of the setup repair +29 and router
diodes +5.

7. Not done
===========

* The full DRC deck and the edge-feed drop ran on the release layout; the
  deck's one failing rule, TM2.c, stands pending as before (R8).
* The hold slacks without buffers of the attribution (R11) rest on
  placement estimates. Trial X7 showed that they overstate what can be left
  out.
* The trials were judged on the flow's own extraction, the C runs on
  sign-off's; only the C runs' figures are sign-off's.
* The skew target was tried at 0.15, 0.20 and 0.25 ns (C5, X15 and C6),
  and the tree with skew on purpose once more (X16); the buffer list and
  the sink clustering of 8, which the kit's fanout limit sets, were kept,
  since a leaf buffer held to sg13g2_buf_4 (X14) made more leaves and more
  clock power.
* The bench was held fixed, so no test was added for the entry buffers;
  the port check and the pin-load check cover them.
