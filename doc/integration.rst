===================================================
Sea-Clutter Decorrelator: Integration Notes
===================================================

1. Block
========

The block ``scd`` (top module ``scd_top``) is a hard macro on IHP SG13G2. It
takes log video from the pulse-compression block on its west edge, exchanges
history words with the chip's memory fabric on its north edge, delivers
video to the scan converter on its east edge and is configured over APB on
its south edge. It holds ten RM_IHPSG13_2P_512x32_c2_bm_bist SRAMs. Its
behaviour at the ports is given in *Sea-Clutter Decorrelator: Ports and
Registers*, and its design in *Sea-Clutter Decorrelator: Specification*.
These notes state what the chip must provide around it.

The block is delivered as release 2.6, which runs ``clk`` at either of two
speed grades, 115 MHz or 130 MHz (*Sea-Clutter Decorrelator:
Specification*, section 6.2). One layout, built for 130 MHz, is signed off
at both. The outline, the pins and their order, the supply straps, pclk and
the test clocks, and the port budgets are those of release 2.0, and the
outputs are cycle by cycle those of release 2.0 but where an initialization
meets a flagged header, which now leaves every map word with one INIT_DEV
(*Sea-Clutter Decorrelator: Specification*, section 4.5). The netlist and
base layers are new, so a chip that placed an earlier release takes all of
its views again.

Sections 2 to 11 give the figures of the release 2.6 layout and its GDS with
metal and active fill added by ``make gds``. Where a figure depends on the
grade it is given at both. Each figure names its run by the labels of
section 12, where the commands are listed.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is given in the table below (R4). The origin is the lower left
corner of the die, and the LEF's FOREIGN point is that origin.

=============================== ============================================
Item                            Value
=============================== ============================================
Die                             2,376.00 x 1,583.82 um (3.763 mm2), class
                                BLOCK
Core                            2,341.44 x 1,561.14 um, from (17.28, 11.34)
                                um
Standard-cell site and row      0.48 x 3.78 um
Signal layers inside            Metal2 to Metal5
Obstructed over the outline     Metal1 to Metal5 and TopMetal1
Free for the chip               TopMetal2, over the whole outline
=============================== ============================================

The block is meant for orientation R0, with each interface facing its
neighbour as listed in section 2.2. MX, MY and R180 keep the supply straps
vertical and leave the timing unchanged, but they move interfaces to the
opposite edge. R90 and R270 are not allowed, because the TopMetal1 straps
would then run parallel to the chip's horizontal TopMetal2 and could not be
fed.

The origin must lie on a multiple of 0.48 um in x and 0.42 um in y. Every
pin is centred on a Metal4 (0.48 um pitch) or Metal3 (0.42 um pitch) track
of the block, and this keeps them on the chip's tracks. The chip must cut
its rows around the outline and keep a placement halo of 10 um, the same as
the block keeps around its own SRAMs. The block obstructs Metal1 to Metal5
over the whole outline, so the chip's followpin rails and signal wires
must stop at the outline, and the halo leaves the router room to reach the
pins. Only TopMetal2 may cross the block.

2.2 Pins
--------

The 405 signal pins lie on the die edge, each a rectangle of 0.20 x 0.72 um
that reaches 0.72 um inside. The table below gives them by edge (R4).
Positions are pin centres, in x along the north and south edges and in y
along the east and west edges.

====== ===== ======= ========== ========== =========== ==========================
Edge   Pins  Layer   Pitch (um) First (um) Last (um)   Interface and neighbour
====== ===== ======= ========== ========== =========== ==========================
north  260   Metal4  3.84       690.72     1,685.28    history, memory fabric
south  105   Metal4  4.80       789.60     1,288.80    APB, clocks, resets, test
east   20    Metal3  9.66       1,244.88   1,428.42    video out, scan converter
west   20    Metal3  9.66       1,244.88   1,428.42    video in, pulse
                                                       compression
====== ===== ======= ========== ========== =========== ==========================

The port groups run in the order of the table below, from west to east on
the north and south edges and from south to north on the side edges. Each
bus starts with bit 0.

====== ============================================== ======================
Edge   Ports, in order                                Span (um)
====== ============================================== ======================
north  hist_in_valid, hist_in_ready                   690.72, 694.56
north  hist_in_data[i] and hist_out_data[i] in turn,  698.40 to 1,677.60
       i from 0 to 127
north  hist_out_valid, hist_out_ready                 1,681.44, 1,685.28
south  apb_psel, apb_penable, apb_pwrite              789.60 to 799.20
south  apb_paddr[11:0]                                804.00 to 856.80
south  apb_pwdata[31:0]                               861.60 to 1,010.40
south  apb_prdata[31:0]                               1,015.20 to 1,164.00
south  apb_pready, apb_pslverr                        1,168.80, 1,173.60
south  pclk, presetn                                  1,178.40, 1,183.20
south  clk (middle of the edge)                       1,188.00
south  rst_n, scan_en, test_mode                      1,192.80 to 1,202.40
south  scan_in[8:0]                                   1,207.20 to 1,245.60
south  scan_out[8:0]                                  1,250.40 to 1,288.80
east   vid_out_valid, vid_out_ready, vid_out_header,  1,244.88 to 1,273.86
       vid_out_last
east   vid_out_data[15:0]                             1,283.52 to 1,428.42
west   vid_in_valid, vid_in_ready, vid_in_header,     1,244.88 to 1,273.86
       vid_in_last
west   vid_in_data[15:0]                              1,283.52 to 1,428.42
====== ============================================== ======================

2.3 Antennas
------------

Every one of the 212 inputs carries an sg13g2_antennanp diode on its port
net, so the charge that a long wire of the chip collects meets a diode near
the pin. The diode's area is in the LEF, and the chip's own antenna check
decides whether it suffices. Every port that switches also has a buffer of
its own, and each clock pin its entry buffer (section 4.1). Each of these
buffers and each diode is fixed on the free row sites nearest its pin, the
port buffers and diodes before the spare clusters and the entry buffers with
the clock tree, and the net from the pin to the buffer takes no other cell.
Every port and entry buffer stands within 19.8 um and every diode within
20.4 um of its pin centre, against the specification's 25 um (R1). The gates
of every connected input therefore stand within 25 um of the pin.

The hand-off LEF carries an ANTENNAGATEAREA and an ANTENNADIFFAREA on every
input and an ANTENNADIFFAREA on every output. The figures by group are
listed below (R4). Each input that the design reads has one port buffer,
and the row of those inputs stands for each buffer cell that the hand-off
LEF shows.

=================================== ========= ================= ===============
Pins                                Count     Gate (um2)        Diffusion (um2)
=================================== ========= ================= ===============
inputs into one port buffer, by     191 and 3 0.1807 and 0.7254 2.0154
buffer cell (``presetn``, clk and
pclk into one sg13g2_buf_8 each)
inputs the design does not read     18        0                 2.0154
(apb_paddr[1:0], apb_pwdata[31:16])
outputs, one driver each            193       none              0.7086
=================================== ========= ================= ===============

3. Supply
=========

3.1 Grid
--------

The supply pins are the block's vertical TopMetal1 straps, listed below
(R4). Each runs the full height of the die, from y = 0 to 1,583.82 um.

========== ======= =========== =========== ======================= =============
Net        Straps  Width (um)  Pitch (um)  Centres, x (um)         Layer
========== ======= =========== =========== ======================= =============
VDD        31      2.20        75.60       30.88 to 2,298.88       TopMetal1
VSS        31      2.20        75.60       68.68 to 2,336.68       TopMetal1
========== ======= =========== =========== ======================= =============

The first VDD strap lies 13.60 um east of the core's west edge, and each VSS
strap 37.80 um east of its VDD strap. Below them, horizontal Metal5 straps
1.20 um wide run across the core at a pitch of 52.92 um for each net (VDD
from y = 12.74 um, VSS 26.46 um above each VDD strap), and Metal5 straps
2.0 um wide at a pitch of 21.0 um cross the SRAMs' Metal4 supply pins.
Metal1 followpins feed the rows. The block draws nothing on TopMetal2, which
the chip owns over the whole outline.

3.2 Feed and drop
-----------------

The chip feeds the block through TopVia2 from its horizontal TopMetal2
straps onto the TopMetal1 straps. The static drop inside the block is
computed at the typical corner with the workload's power of each grade
(section 8), against the limit of 3% on each rail. The results are given
below for two feeds.

================================= === ======= ================ =================
Feed                              Run Grade   VDD              VSS
================================= === ======= ================ =================
every strap where it crosses a    R1  115 MHz 0.080% (0.96 mV) 0.061% (0.734 mV)
TopMetal2 strap of its net, each
net every 100 um, VDD from y =
20 um and VSS from y = 70 um (496
points a net)
the same feed                     R1  130 MHz 0.090% (1.09 mV) 0.069% (0.827 mV)
strap ends only, 1 um inside the  R2  130 MHz 0.394% (4.72 mV) 0.369% (4.42 mV)
north and south edges (62 points)
================================= === ======= ================ =================

The feed of R1 is the trial grid of section 11, which places a via under
each of its points (R4). The strap-end feed is the coarsest that the chip
may give. The chip must connect every TopMetal1 strap of both nets at least
at its north and south ends, and any further crossing lowers the drop. Of a
budget of 3% (36 mV) for the whole path from the chip's supply to the cells,
the chip's grid has what the block's worse rail leaves at the grade and feed
that the chip uses. The strap-end feed is computed at 130 MHz only, where
the block draws more power than at 115 MHz.

4. Clocks
=========

4.1 Entries
-----------

clk (115 MHz or 130 MHz by grade) and pclk (50 MHz) are asynchronous to each
other in mode func. In modes shift and capture both run at 25 MHz, and in
capture the tester drives both from one timebase. Both enter on the south
edge, as given below (R1, R4). Each clock pin drives one sg13g2_buf_8 entry
buffer, fixed on the free row site nearest the pin as the port buffers are,
and carries its antenna diode. The load is measured on the sign-off
command's parasitics of the two corners, wire and both input pins included,
against the specification's 20 fF (R1). There is one layout, so the clock
figures of this section hold at both grades.

===== ======== ====== ============= ========== ==========
Clock Pin x    Layer  Entry buffer  Load, slow Load, fast
      (um)                          (fF)       (fF)
===== ======== ====== ============= ========== ==========
clk   1,188.00 Metal4 sg13g2_buf_8  12.49      13.29
pclk  1,178.40 Metal4 sg13g2_buf_8  12.52      13.31
===== ======== ====== ============= ========== ==========

Behind the clk entry buffer stand the root of clk's register tree and the
root of the SRAM branch, which carries six delay buffers at its root
(section 4.3). Behind the pclk entry buffer three sg13g2_buf_2 delay pclk so
that its registers' mean arrival matches clk's at the slow corner, which
test capture on one clock needs (section 6.2). Each entry buffer stands
within the 19.8 um of every port buffer (section 2.3).

4.2 Insertion delay
-------------------

The insertion delay is the sign-off command's mean clock arrival at the
registers that the ports of clk and of pclk reach in modes func and shift,
and in mode capture at every register of tclk. The port budgets of section 7 count from it,
and it includes the entry buffer. The table below gives it from the
sign-off run (R1). Clock arrivals do not depend on the period, so the
figures hold at both grades.

===== ======= ========= ============ =========
Clock Mode    Slow (ns) Typical (ns) Fast (ns)
===== ======= ========= ============ =========
clk   func    2.332     1.480        0.996
clk   shift   2.332     1.480        0.996
pclk  func    2.327     1.441        0.944
pclk  shift   2.327     1.441        0.944
tclk  capture 2.331     1.477        0.992
===== ======= ========= ============ =========

To balance a port, the chip must deliver the edge to the block's clock pin
earlier than to its own interface registers by this delay. Because the
delay scales differently from the chip's tree over the corners, the chip
should balance on the Liberty models, which carry the minimum and maximum
clock tree paths of both clocks.

4.3 Spread and SRAM branch
--------------------------

The 20 SRAM clock pins hang on their own branch of clk, which leads the
register leaves so that the SRAM read has more of the cycle. The branch is
set on each macro's lead over the registers that capture its read data, at
least 0.70 ns at the slow corner, late arrival against late arrival
(*Sea-Clutter Decorrelator: Specification*, section 7.3). The smallest such
lead on the release layout is 0.752 ns, on ``u_map_c3_b0`` and
``u_map_c3_b1`` (R3).

The table below gives the late arrivals, with the 5% late derate, at the
register clock pins of clk and of pclk, at the staging registers of clk
that take the pclk shadow registers, and at the SRAM clock pins, on the
sign-off command's parasitics (R3). The SRAM lead in the table is the
register mean less the SRAM mean.

======= ======= ========== ========= ========= =========== ========= =========
Group   Corner  First (ns) Mean (ns) Last (ns) Spread (ns) SRAM mean Lead (ns)
                                                           (ns)
======= ======= ========== ========= ========= =========== ========= =========
clk     slow    2.311      2.474     2.556     0.245       1.657     0.817
clk     typical 1.490      1.573     1.627     0.136       1.044     0.529
clk     fast    1.008      1.061     1.105     0.097       0.712     0.349
pclk    slow    2.415      2.464     2.506     0.091       n/a       n/a
pclk    typical 1.494      1.529     1.548     0.053       n/a       n/a
pclk    fast    0.980      1.003     1.018     0.038       n/a       n/a
staging slow    2.345      2.397     2.444     0.099       n/a       n/a
staging typical 1.506      1.541     1.571     0.065       n/a       n/a
staging fast    1.026      1.052     1.072     0.046       n/a       n/a
======= ======= ========== ========= ========= =========== ========= =========

pclk's registers are clocked 0.010 ns ahead of clk's mean at the slow
corner and 0.058 ns ahead of it at the fast corner, which carries the
same-edge hold of section 6.2. The sign-off run gives a clock skew of
0.229 ns and a spread of the port registers around their mean of 0.151 ns
on clk (limit 0.5 ns) and 0.042 ns on pclk (limit 0.6 ns) at the slow
corner, 0.151 ns on tclk in capture (limit 1.2 ns), and a worst register
clock slew of 66 ps at the typical corner (limit 150 ps) (R1). The trees are balanced without skew on
purpose to a target of 0.25 ns.

5. Resets
=========

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer inside the block. The rules for the chip are listed below.

============================== =================================================
Rule                           Value
============================== =================================================
Minimum length, each reset     4 clk cycles and 4 pclk cycles, whichever is
                               longer (80 ns at the functional clocks)
Clocks during reset            both running
Order                          either reset may be asserted or released alone
                               or in any order
After both are released        the block copies its configuration and writes
                               every memory word for 512 clk cycles, then
                               raises vid_in_ready and hist_in_ready
History streams                the memory fabric restarts both streams with
                               rst_n and discards the words it had offered
Modes shift and capture        rst_n and presetn held high throughout
                               (test_mode bypasses the synchronizers)
============================== =================================================

The block's constraints bound each reset from its pin to the registers it
reaches with a ``set_max_delay`` of one functional clk period of the grade,
with ``-ignore_clock_latency``, and take it off hold. In mode func each
reset is timed to the two flops of its synchronizer, and in mode shift
``test_mode`` takes it past the synchronizer to every register of its
domain. In mode capture both resets are held by case analysis and not
timed. The worst slack against the bound inside the block, in mode shift,
is given below for each grade (R1).

======= ========== ========= =========
Grade   Bound (ns) Slow (ns) Fast (ns)
======= ========== ========= =========
115 MHz 8.695      +3.044    +6.470
130 MHz 7.692      +2.041    +5.467
======= ========== ========= =========

The chip must apply the maximum delay of its grade, 8.695 ns at 115 MHz or
7.692 ns at 130 MHz, from the block's ``rst_n`` and ``presetn`` pins in its
own timing, on the block's netlist and parasitics. The Liberty models cannot
hold this bound, because they turn each reset pin into setup and hold arcs
against the clock pin with the tree's insertion folded in, so their slack
at a reset pin does not show the bound.

6. Scan
=======

Every flip-flop is a scan flip-flop, and the nine chains are stitched by
location. Each scan output passes an AND with ``scan_en``, so it is held low
in mode func. No chain inverts its data between flops. The chains are
listed below (R1).

====== ===== ============ ============= ========
Chains Clock Input        Output        Length
====== ===== ============ ============= ========
0 to 2 clk   scan_in[2:0] scan_out[2:0] 589 each
3      clk   scan_in[3]   scan_out[3]   590
4 to 6 clk   scan_in[6:4] scan_out[6:4] 589 each
7      clk   scan_in[7]   scan_out[7]   590
8      pclk  scan_in[8]   scan_out[8]   411
====== ===== ============ ============= ========

The chains hold all 5,125 flip-flops, and the scan check shifts all nine
chains through the routed netlist (R1, 9 of 9 chains, no wrong bit). The
test controls are set by mode as given below.

========== ========== ============ =============================================
Mode       scan_en    test_mode    Clocks
========== ========== ============ =============================================
func       0          0            clk 115 MHz or 130 MHz, pclk 50 MHz,
                                   asynchronous
shift      1          1            clk and pclk 25 MHz
capture    0          1            clk and pclk 25 MHz from one timebase, one
                                   domain pulsed per capture cycle
========== ========== ============ =============================================

6.1 Test procedure
------------------

The tester sets ``test_mode`` high before the test and holds ``rst_n`` and
``presetn`` high through shift and capture, because ``test_mode`` bypasses
the reset synchronizers. A pattern shifts in with ``scan_en`` high. For the
capture ``scan_en`` falls, one domain's clock is pulsed and the other
domain's clock stays low, so no crossing between clk and pclk launches and
captures in one capture cycle. ``scan_en`` then rises for the shift-out.

The chip must change ``scan_en`` between 0 and 10 ns after a test-clock
edge, counted from the clock edge at the block's mean register arrival as
the port budgets of section 7 are. At the block's clock pins that is the
window from the slow corner's insertion delay of tclk after the edge at the
pins to 10 ns plus the fast corner's (section 4.2), 2.33 to 10.99 ns, and
the window must hold at both corners. The window does not depend on the
grade. ``scan_en`` reaches the scan-enable pin of every scan flip-flop, the
test enable of every clock gate and the gate in front of each scan output,
in both domains, and the sign-off command times each of them for the window.

6.2 Capture on one clock
------------------------

Mode capture is timed on one test clock, tclk, of 40 ns, created on both
clock ports, so every path between the domains is a single-cycle path
checked for setup and for hold at the same edge. The procedure needs no
same-edge hold between the domains, but it is repaired and timed, with the
two clock pins driven at the same instant. A pattern may pulse both domains
in one capture cycle only if the skew between the block's clk and pclk pins
stays within the smallest same-edge hold slack between the domains, which
``make domain-hold`` gives as below on the layout of release 2.6 (R1).
Each row is the worst hold path from one domain's registers into the
other's, with the 50 ps hold uncertainty of capture already taken.
Capture's hold repair aims these paths at 0.17 ns on global-route estimates
and again on the flow's extraction of the routed layout. On sign-off's
parasitics the smallest is 0.166 ns, at the fast corner, against the
specification's target of at least 0.128 ns at the slow and the fast corner.
Mode capture runs at 25 MHz at both grades, so these figures hold at both.

============= ========= ======= =========
Path          Slow (ns) Typical Fast (ns)
                        (ns)
============= ========= ======= =========
pclk into clk +0.713    +0.360  +0.178
clk into pclk +0.338    +0.236  +0.166
============= ========= ======= =========

A pclk pin clocked later than the clk pin reduces the margin of the
clk-into-pclk paths, and a clk pin clocked later that of the pclk-into-clk
paths. The chip may therefore pulse both domains in one capture cycle while
its clk-to-pclk pin skew stays within the fast corner's smallest margins of
the table, 0.166 ns with pclk late and 0.178 ns with clk late. Beyond
that, one domain per capture cycle stays the procedure, and the Liberty
models, which have no arcs between the domains, cannot show the limit.

The worst slacks of the sign-off runs in the test modes are given below
(R1). The reset bound of mode shift moves with the grade (section 5).

======= ========= ====== ============ ============
Mode    Check     Corner 115 MHz (ns) 130 MHz (ns)
======= ========= ====== ============ ============
shift   setup and slow   +3.044       +2.041
        recovery
shift   hold      fast   +0.049       +0.049
capture setup     slow   +22.557      +22.557
capture hold      fast   +0.047       +0.047
======= ========= ====== ============ ============

7. Port budgets
===============

The chip must meet the interface budgets below in all three modes. A
budget is the time that the chip's side of a path may take, counted from
the clock edge at the block's mean register arrival of section 4.2. Each
input is assumed to be driven by an sg13g2_buf_4 and each output to carry
10 fF. The minimum delay is 0 ns in both directions, so the chip's side must
hold its data at least until that edge. The budgets are the same in ns at
both grades, because the neighbours' delays and the wire of the chip's
fabric do not shrink with the block's clock. At 130 MHz the block's own side
of each clk path therefore has 1.003 ns less than at 115 MHz.

=========== ========================================= ====== ====== ==========
Interface   Ports                                     Edge   Clock  Budget in
                                                                    and out
=========== ========================================= ====== ====== ==========
video in    vid_in_*                                  west   clk    4.0 ns
history     hist_in_*, hist_out_*                     north  clk    4.7 ns
video out   vid_out_*                                 east   clk    4.5 ns
APB         apb_*                                     south  pclk   9.0 ns
scan        scan_in[7:0], scan_out[7:0]               south  clk    4.0 ns
scan        scan_in[8], scan_out[8]                   south  pclk   4.0 ns
=========== ========================================= ====== ====== ==========

The hand-off SDC expresses each budget as a port delay with a
``-reference_pin`` on a register clock pin inside the block, chosen near the
mean arrival. It applies to the block's own netlist and cannot be used at
the chip top. There the Liberty models are to be used, since their arcs
count from the block's clock pins and include the insertion delay. The
sign-off runs judge every port against its budget in all three modes at both
grades (R1, all met).

The port paths nearest their budgets at 130 MHz are the ready output of the
short-sweep interlock, which the interlock's compares drive from registers,
and the ready and valid inputs into the clock gates of the skid buffers.
Their setup slack at the slow corner in mode func is given below, from run
F0 at global route (*Run record: first run of scd at 130 MHz (run F0)*,
section 3) and from the release layout on the sign-off command's parasitics
(R3). None of them took a change.

============== === ============================== ============ ============
Port           Dir End                            Run F0,      Release,
                                                  global route 130 MHz (ns)
                                                  (ns)
============== === ============================== ============ ============
vid_in_ready   out the port, from the interlock's +0.600       +0.641
                   compares
hist_out_ready in  clock gate of the hist_out     +0.632       +0.671
                   buffer
vid_out_ready  in  clock gate of the vid_out      +0.848       +1.302
                   buffer
hist_in_valid  in  clock gate of the hist_in      +0.807       +0.735
                   buffer
============== === ============================== ============ ============

``test_mode`` is static and has no budget. ``scan_en`` has none in modes
func and shift, and its window in mode capture is given in section 6.1.
``rst_n`` and ``presetn`` are covered by section 5.

8. Power
========

Each sign-off run measures the power of the workload bench at the typical
corner (typ_1p20V_25C) in mode func, averaged over the whole workload, which
includes an idle stretch. The workload runs the same cycles at both grades,
with clk at 8.695 ns for 115 MHz and at 7.692 ns for 130 MHz, so it lasts
97 us and 86 us. The groups are given below (R1), against the
specification's 48.00 mW at 115 MHz and 54.9 mW at 130 MHz.

===================== ============ ============
Group                 115 MHz (mW) 130 MHz (mW)
===================== ============ ============
Sequential            18.81        21.18
Combinational         4.44         4.99
Clock tree and gates  8.20         9.23
Standard cells, total 31.45        35.40
SRAMs (10)            16.45        18.56
Block, total          47.91        53.96
===================== ============ ============

The SRAMs take 34% of the total at 130 MHz. Leakage is 0.011 mW. The idle
power check simulates the same bench on the routed netlist at the layout's
grade, 130 MHz, and compares a busy window of back-to-back sweeps with an
idle window after the pipeline has drained, at the typical corner in mode
func, on wires extracted from the layout with the kit's rules (R1). Its
results are given below.

========================= ========= =========
Figure                    Busy (mW) Idle (mW)
========================= ========= =========
Standard cells            37.68     4.64
SRAMs (outside the ratio) 21.48     1.12
========================= ========= =========

The standard cells draw 12.3% of their full-load power when idle, against a
limit of 15%. Of the idle power, 2.61 mW is the clock tree and the clock
gates, which keep toggling with no traffic (``make idle-groups`` on the same
layout, run R3).

9. SRAM pins
============

Each SRAM is used with port A for reads and port B for writes, both on clk.
The connections other than address, data and mask are listed below. The
BIST inputs are tied inactive, so the chip has no access to the SRAMs' own
test logic.

======================================= =========================================
Pins                                    Connection
======================================= =========================================
A_BIST_*, B_BIST_* (CLK, EN, MEN, WEN,  0
REN, ADDR, DIN, BM)
A_DLY, B_DLY                            1
A_WEN, A_REN                            0, 1 (read only)
A_DIN, A_BM                             0
B_WEN, B_REN                            1, 0 (write only)
B_DOUT                                  open
A_MEN, B_MEN                            the logic's enables, forced low while
                                        scan_en is high
A_CLK, B_CLK                            the SRAM branch of clk
======================================= =========================================

The arrays are not covered by scan, and no memory test reaches them from
the chip.

10. Spare cells
===============

The block is built with 104 clusters of spare cells for later metal-only
changes, one within 150 um in x plus y of every logic cell (*Sea-Clutter
Decorrelator: Specification*, section 10). In the release 2.6 layout all of
the 104 are complete and none is in use, and the largest such distance is
142.9 um, from the port buffer ``input8260`` to cluster c076 (R1).

A metal-only change names the release whose wafers it revises, 2.6, 2.0 or
1.4, and starts from that release's final DEF, whose SHA-256 is given in
*Sea-Clutter Decorrelator (scd)*, section 1 (*Sea-Clutter Decorrelator:
Specification*, section 11.3). ``make eco-base BASE=2.6`` checks the head's
build against release 2.6's checksum, and ``make eco-base BASE=2.0`` and
``BASE=1.4`` build commits 2a140e4 and aaf2728 with their own make and
check them against their releases'. A change on 2.6 or 2.0 is judged at
115 and 130 MHz, one on 1.4 at 115 MHz.

The names of the cells start with ``spare_``. The inputs of every unused
cell are tied and its outputs have no net, and the cells are in the netlist
and the GDS of the hand-off. The spare flip-flops have no clock and are in no
scan chain. The clusters went in after the port buffers and diodes, so every
one of those keeps its site at its pin (section 2.3). The chip's own netlist
clean-up and equivalence runs must keep these cells, and a metal-only change
of the block is delivered as new views of the same outline and pins.

11. Views
=========

``make handoff`` writes the views below from the routed database of release
2.6. The models and SPEF files are made on the sign-off command's parasitics
of the same layout (R4). The SDC is written for each mode at each grade,
and the Liberty models under the 115 MHz constraints, because a model's
arcs do not depend on the period.

========== ============================================ ========================
View       Content                                      Corners and modes
========== ============================================ ========================
GDS        the routed block with cells and SRAMs        n/a
           merged, and metal and active fill in its
           top cell
LEF        abstract with pins, antenna figures,         n/a
           obstructions on Metal1 to Metal5 and
           TopMetal1, supply straps as pins
Liberty    timing models with clock tree paths; the     slow_1p08V_125C and
           capture models relate each arc to its own    fast_1p32V_m40C, each
           clock pin                                    in func, shift and
                                                        capture
Netlist    the routed Verilog netlist, with scan        n/a
SPEF       the sign-off command's extraction, at a      slow_1p08V_125C and
           capacitance scale of 1.12 (slow) and 0.88    fast_1p32V_m40C
           (fast)
SDC        port budgets, case analysis, reset and       func, shift and
           crossing bounds, for the flat netlist only   capture, at 115 MHz and
                                                        at 130 MHz
========== ============================================ ========================

The SDC files of the two grades are listed below. They differ in clk's
functional period and in the crossing and reset bounds of one such period.

======= ======================= ===========================
Mode    115 MHz                 130 MHz
======= ======================= ===========================
func    ``scd_top_func.sdc``    ``scd_top_func_130.sdc``
shift   ``scd_top_shift.sdc``   ``scd_top_shift_130.sdc``
capture ``scd_top_capture.sdc`` ``scd_top_capture_130.sdc``
======= ======================= ===========================

The derivative scd-w16 is handed off in the same way under the name of its
top module, from ``scd_w16_top.gds`` to ``scd_w16_top_capture_130.sdc``, by
``make LEVEL=scd-w16 handoff``, with the SDC of both grades. Section 13
gives what differs from scd at the chip.

``make handoff-check`` reads the views back as the chip will, in five
checks, and all five passed on the views of release 2.6 (R4). The LEF is read with the kit's technology LEF against the layout's
DEF. The abstract is placed at R0 under a trial grid of TopMetal2 straps
15 um wide, each net every 100 um, VDD from 20 um and VSS from 70 um above
the block's south edge, and the grid generator joins them to the TopMetal1
pins at each of the 496 crossings of each net, every one under a feed point
of section 3.2. Each corner's model of each mode is timed in a wrapper
against the flat block on the same SPEF under the 115 MHz constraints
(largest difference 5.0 ps at the slow corner and 4.5 ps at the fast one,
tolerance 20 ps). The capture models are written with one clock of 40 ns on
each clock pin, because the model writer relates every arc of a clock to the
first of its source pins; under tclk on both pins, as in the read-back and
at the chip, they time like the block. Each mode's SDC of both grades is
read on the routed netlist, and the netlist is proven equal to the RTL of
release 2.6 with scan held off. Each corner's model is written in a session
of its own, so the fast models carry only the fast corner's delays.

The fill step of ``make gds`` places squares on the kit's filler datatypes
of Metal1 to Metal5, TopMetal1 and Activ, kept off every drawn shape by the
kit's fill spacing, and Activ only where no cell or SRAM stands. The fill is
floating and lies under the LEF's obstructions. The share of the die that it
adds on each layer is given below (R1).

========= ==========
Layer     Fill added
          (% of die)
========= ==========
Metal1    18.22
Metal2    23.16
Metal3    21.36
Metal4    24.95
Metal5    30.26
TopMetal1 31.74
Activ     6.16
TopMetal2 none
========= ==========

The block draws nothing on TopMetal2, fill included. The chip's straps and
fill over the outline must bring that layer to the kit's density rules. On
this GDS the stricter antenna deck gives 0 markers in 31 rules
(R5), and the kit's full deck with its extra and density rules gives
a fail of TM2.c alone (R6).

The following figures and views are estimates or rest on an assumption.

* The SRAMs' timing and power come from the kit's Liberty, which exists at
  slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m55C only. The fast corner
  pairs cells at -40 C with SRAMs at -55 C.
* No typical Liberty model is written.
* Power is computed at the typical corner only, from a simulation without
  cell delays, so glitch power is left out.
* The drop figures are static and depend on the feed of section 3.2.
  Dynamic drop was not analysed. The strap-end feed is computed at the
  130 MHz workload only, the larger of the two.
* The Liberty models are written and checked under the 115 MHz
  constraints only.
* The SPEF comes from the kit's nominal extraction rules, scaled for the
  slow and fast corners.

12. Runs
========

R1 reads the layouts of release 2.6 in a clean clone of commit 6add432. The
other runs read the same three layouts, built in the main checkout to the
same final DEFs. The commands are given below.

=== =================================================== ================================
Run Command                                             Result
=== =================================================== ================================
R1  ``make signoff`` in a clean clone of commit 6add432 ``SIGNOFF PASS`` for scd,
                                                        scd-130, scd-w16, scd-w16-130,
                                                        scd-compact and scd-compact-130,
                                                        30 passed each; every own check,
                                                        report and base check passed,
                                                        every bad input failed as it
                                                        must
R2  ``signoff run signoff/scd_edgefeed.toml --only      power and ir passed, 0.394% VDD,
    power,ir``                                          0.369% VSS
R3  ``make worst-paths``, ``endpoint-classes``,         0 endpoints of clk below zero or
    ``report`` and ``doc-picture`` at each level,       within 0.3 ns at 130 MHz; scd's
    ``skew`` and ``idle-groups`` on scd                 tree and idle split
R4  ``make handoff handoff-check handoff-check-bad`` at views written, 5 of 5 read back,
    each level                                          each broken view fails, six SDC
                                                        views for each level
R5  ``make antenna-strict`` at each level               31 rules, 0 markers on each GDS
R6  ``signoff run CONFIG --record`` with each level's   ``SIGNOFF OPEN``, drc open on
    full-deck configuration                             TM2.c alone
R7  ``signoff run signoff/scd_w16_init.toml`` and       power and ir passed at both
    ``scd_w16_init_130.toml``, ``--only power,ir``      grades
R8  ``.ci/run`` in a clean clone with an empty HOME     20 passed, 0 failed, on commits
                                                        639f932 and ac466d5
=== =================================================== ================================

The figures of R1 also stand in *Sea-Clutter Decorrelator (scd)*, sections
1 and 2, and in the run record of release 2.6. The record check of R1
compares each level's figures with those recorded for its layout and
passed at every level.

The following were not run or not checked: a DRC of the trial grid of the
hand-off read-back, which stands for one strap pattern only, the chip's own
grid and clock trees, and the halo and pin access at a chip top.

13. Derivative scd-w16
======================

The derivative scd-w16 (top module ``scd_w16_top``) has scd's ports, port
edges and order, budgets, clocks, modes and test procedure. Since release
2.5 it is offered at 115 MHz and, as scd-w16-130, at 130 MHz from one
layout, whose die, core, pins and supply straps are those of release 2.2.
What differs at the chip is given in the table below, from the final layout
of release 2.6 (runs R1, R7 and the own checks of R1).

=============================== ============================================
Item                            scd-w16
=============================== ============================================
Die                             2,398.56 x 1,598.94 um (3.835 mm2), class
                                BLOCK
Core                            2,366.88 x 1,576.26 um, from (15.84, 11.34)
                                um
Macros                          ten RM_IHPSG13_2P_1024x16_c2_bm_bist, in two
                                rows (section 12 of the specification)
North pins                      260, Metal4 at 3.84 um, 702.24 to
                                1,696.80 um, in scd's order
South pins                      105, Metal4 at 4.80 um, 556.80 to
                                1,056.00 um, in scd's order, clk at 955.20 um
East and west pins              20 each, Metal3 at 9.66 um, 1,208.34 to
                                1,391.88 um, in scd's order
Supply pins                     32 VDD and 31 VSS TopMetal1 straps, 2.2 um
                                wide at 75.6 um, full height
Feed points of the drop         VDD every 100 um from 20 um and VSS from
                                70 um on every strap, 512 and 496 points
                                (``signoff/scd_w16.feed.toml``)
Static drop, workload           0.072% VDD and 0.081% VSS at 115 MHz,
                                0.081% and 0.091% at 130 MHz
Static drop, initialization     0.049% VDD and 0.050% VSS at 115 MHz,
                                0.056% and 0.056% at 130 MHz
Clock pin load                  clk 12.42 and pclk 12.45 fF at slow, 13.23
                                and 13.26 fF at fast
Same-edge hold in capture       0.152 ns at worst (fast, clk to pclk)
Workload power, typical         51.47 mW at 115 MHz and 57.98 mW at
                                130 MHz
Hand-off views                  ``scd_w16_top.*``, with the SDC of both
                                grades, ``_130`` for 130 MHz
Metal-only bases                release 2.2-w16 at 115 MHz, final DEF
                                SHA-256 f6d952f7..., and releases 2.5-w16
                                (174159ef...) and 2.6-w16 (5c8f83e4...) at
                                both grades (specification, section 12.7)
=============================== ============================================

The macros draw more in the initialization than in any traffic, because
all twenty ports write in every cycle of its 512: 81.9 mW at the typical
corner over that window at 115 MHz and 92.5 mW at 130 MHz. The drop stays
below 0.06% on each rail with the feed above, at both grades. Both blocks
can stand in one library, because every view is named by its own top
module.

14. Compact level scd-compact
=============================

The compact level scd-compact is scd itself (top module ``scd_top``) in a
smaller outline, with scd's ports, port order, budgets, clocks, modes and
test procedure, offered at 115 MHz and, as scd-compact-130, at 130 MHz from
one layout, as scd is. A chip takes one form of the
block, so both sets of views carry the cell name ``scd_top``: scd's stand in
``build/handoff`` and the compact level's in ``build/compact/handoff``. The
two are told apart by the abstract's size (``SIZE`` in the LEF, and the GDS
outline), 2,376.00 by 1,583.82 um for scd and 2,234.40 by 1,489.32 um for
the compact level, and by the video pins' place and pitch. A chip must
never read both sets into one library. What differs at the chip is given
in the table below, from the final layout of release 2.4 (*Run record:
release 2.6, one INIT_DEV for every initialization*, run R1, and the own
checks of R1).

=============================== ============================================
Item                            scd-compact
=============================== ============================================
Die                             2,234.40 x 1,489.32 um (3.328 mm2), class
                                BLOCK
Core                            2,201.76 x 1,466.64 um, from (16.32, 11.34)
                                um
Macros                          ten RM_IHPSG13_2P_512x32_c2_bm_bist, in two
                                columns (section 13 of the specification)
North pins                      260, Metal4 at 3.84 um, 620.16 to
                                1,614.72 um, in scd's order
South pins                      105, Metal4 at 4.80 um, 719.04 to
                                1,218.24 um, in scd's order, clk at
                                1,117.44 um
East and west pins              20 each, Metal3 at 5.88 um, 1,363.32 to
                                1,475.04 um, in scd's order
Supply pins                     29 VDD and 29 VSS TopMetal1 straps, 2.2 um
                                wide at 75.6 um, full height
Feed points of the drop         VDD every 100 um from 20 um and VSS from
                                70 um on every strap, 435 points each
                                (``signoff/scd_compact.feed.toml``)
Static drop                     0.092% VDD and 0.057% VSS on the workload
                                at 115 MHz, 0.104% and 0.064% at 130 MHz
Clock pin load                  clk 12.33 and pclk 12.33 fF at slow, 13.17
                                and 13.17 fF at fast
Same-edge hold in capture       0.146 ns at worst (fast, clk to pclk), the
                                same at both grades
Workload power, typical         47.48 mW at 115 MHz, 53.50 mW at 130 MHz
Hand-off views                  ``scd_top.*`` in ``build/compact/handoff``,
                                with each mode's SDC at both grades
Metal-only bases                release 2.3-compact (SHA-256 316db5e9...)
                                at 115 MHz and releases 2.4-compact
                                (dafc8cc0...) and 2.6-compact
                                (e0113cb0...) at 115 and 130 MHz
                                (specification, section 13.6)
=============================== ============================================

The video pins stand higher on the west and east edges than scd's, in the
north strips above the combiner banks, at 5.88 um instead of 9.66 um, so a
chip that routed to scd's video pins must route again. The north and south
pins keep scd's order and pitch and shift with the narrower die. The
compact level sizes its core from its netlist, so the release 2.6 core is
0.96 um wider than release 2.4's and starts 0.48 um further west, and the
supply straps stand 0.48 um further west with it. The die and the signal
pins are those of release 2.4.
