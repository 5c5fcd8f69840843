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

The block is delivered as release 1.3, a metal-only change of release 1.2:
the detection flag is 0 on the data beat that carries ``vid_out_last``, and
the detections counter does not count that cell (*Sea-Clutter Decorrelator:
Specification*, section 11). Four spare gates were joined and 12 nets
routed again. The base layers, the cells and their places, the pins, the
outline and the clock tree are those of release 1.2, commit ffdadca (final
DEF with SHA-256 beginning 040ebd23918b61e9).

Sections 2 to 9 give the figures of the release 1.2 layout and its GDS with
metal and active fill added by ``make gds``, except the same-edge hold
between the domains in section 6.2, which is given for 1.3. On the release
1.3 layout the sign-off command's slacks moved by at most 0.004 ns and the
power by 0.006 mW, and the other figures there are unchanged (R7). Sections
10 and 11 give the spares and the views of release 1.3. Each figure names
its run by the labels of section 12, where the commands are listed.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is given in the table below (R6). The origin is the lower left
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
that reaches 0.72 um inside. The table below gives them by edge (R6).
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
its own. Each buffer and each diode is fixed on the free row sites nearest
its pin when it is inserted, before the spare clusters, and the net from
the pin to the buffer takes no other cell. Every port buffer stands within
19.8 um and every diode within 20.4 um of its pin centre, most of which is
the margin between die and core (R6).

The gates of every connected input but the two clocks stand within 25 um
of the pin. The clock ports are listed below (R6), with the distance from
the pin centre to the cell centre.

=================== ========================================= ==========
Port                First cell                                Distance
                                                              (um)
=================== ========================================= ==========
clk                 sg13g2_buf_16, register tree root         495
clk                 sg13g2_buf_8, SRAM branch root            35
pclk                sg13g2_buf_2, first delay buffer ahead    39
                    of the register tree
=================== ========================================= ==========

The tree builder placed the root of clk's register tree 495 um from the pin
(64 um east and 423 um north), where the root of release 1.1 stood 95 um
west of it, so the clk port net is long and its pin capacitance rose
(section 4.1).

The hand-off LEF carries an ANTENNAGATEAREA and an ANTENNADIFFAREA on every
input and an ANTENNADIFFAREA on every output. The figures by group are
listed below (R4).

=================================== ======= ============= ===============
Pins                                Count   Gate (um2)    Diffusion (um2)
=================================== ======= ============= ===============
inputs into one sg13g2_buf_1        190     0.1807        2.0154
apb_paddr[4], into one sg13g2_buf_4 1       0.3146        2.0154
test_mode, into one sg13g2_buf_16   1       1.4508        2.0154
pclk, into one sg13g2_buf_2         1       0.2132        2.0154
clk, into the tree roots            1       2.1762        2.0154
sg13g2_buf_16 and sg13g2_buf_8
inputs the design does not read     18      0             2.0154
(apb_paddr[1:0], apb_pwdata[31:16])
outputs, one driver each            193     none          0.7086
=================================== ======= ============= ===============

3. Supply
=========

3.1 Grid
--------

The supply pins are the block's vertical TopMetal1 straps, listed below
(R6). Each runs the full height of the die, from y = 0 to 1,583.82 um.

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
straps onto the TopMetal1 straps. The static drop inside the block was
computed for two feeds, at the typical corner with the workload's power of
48.27 mW, against the limit of 3% on each rail. The results are given
below.

================================== ======== =================== ===================
Feed                               Run      VDD                 VSS
================================== ======== =================== ===================
every strap where it crosses a     R1       0.075% (0.903 mV)   0.065% (0.784 mV)
TopMetal2 strap of its net, each
net every 100 um, VDD from y =
20 um and VSS from y = 70 um (496
points a net)
strap ends only, 1 um inside the   R2       0.348% (4.17 mV)    0.338% (4.06 mV)
north and south edges (62 points)
================================== ======== =================== ===================

The feed of R1 is the trial grid of section 11, which placed a via under
each of its points (R4). The strap-end feed is enough for the block to stay
within 3%. The chip must therefore connect every TopMetal1 strap of both
nets at least at its north and south ends, and any further crossing lowers
the drop. Against a budget of 3% (36 mV) for the whole path from the chip's
supply to the cells, the block's own drop on the worse rail takes 2.5% of
the budget with the 100 um feed and 11.6% with the strap-end feed. This
leaves 35.1 mV or 31.8 mV to the chip's grid.

4. Clocks
=========

4.1 Entries
-----------

clk (115 MHz) and pclk (50 MHz) are asynchronous to each other in mode
func. In modes shift and capture both run at 25 MHz, and in capture the
tester drives both from one timebase. Both enter on the south edge, as given
below (R4, R6). Each clock port net also carries its antenna diode at the
pin.

====== ========= ============== ======================================= =================
Clock  Pin x     Layer          First cells                             Pin capacitance
       (um)                                                             (slow, fast)
====== ========= ============== ======================================= =================
clk    1,188.00  Metal4         sg13g2_buf_16 (register tree root) and  87.1, 78.4 fF
                                sg13g2_buf_8 (SRAM branch root)
pclk   1,178.40  Metal4         sg13g2_buf_2 (first of six delay        8.8, 8.2 fF
                                buffers ahead of the register tree)
====== ========= ============== ======================================= =================

The register tree root of clk stands about 495 um from its pin (64 um east
and 423 um north), and the SRAM branch root about 35 um north of the pin.
Six sg13g2_buf_2 cells stand between the pclk pin and the root of pclk's
register tree. They delay pclk so that its registers' mean arrival matches
clk's at the slow corner, which test capture on one clock needs (section
6.2).

4.2 Insertion delay
-------------------

The insertion delay is the sign-off command's mean clock arrival at the
port registers, the 567 registers of clk and the 300 of pclk that the ports
reach, and in mode capture all 5,108 registers of tclk. The port budgets of
section 7 count from it. The table below gives it from the sign-off run
(R1). Modes func and shift use the same trees and give the same figures.

====== ======= ========== ========== ==========
Clock  Mode    Slow (ns)  Typical    Fast (ns)
                          (ns)
====== ======= ========== ========== ==========
clk    func    1.977      1.259      0.849
clk    shift   1.977      1.259      0.849
pclk   func    1.970      1.232      0.822
pclk   shift   1.970      1.232      0.822
tclk   capture 1.977      1.257      0.847
====== ======= ========== ========== ==========

To balance a port, the chip must deliver the edge to the block's clock pin
earlier than to its own interface registers by this delay. Because the
delay scales differently from the chip's tree over the corners, the chip
should balance on the Liberty models, which carry the minimum and maximum
clock tree paths of both clocks.

4.3 Spread and SRAM branch
--------------------------

The 20 SRAM clock pins hang on their own branch of clk, which leads the
register leaves so that the SRAM read has more of the cycle. The table below
gives the late arrivals, with the 5% late derate, at the 4,697 register
clock pins of clk, the 411 of pclk, the 260 staging registers of clk that
take the pclk shadow registers, and the SRAM clock pins (R3). The SRAM
clock lead is the register mean less the SRAM mean. The figures of mode
shift are the same.

======== ======= ========= ========= ========= ========= ========== ========
Group    Corner  First     Mean      Last      Spread    SRAM mean  Lead
                 (ns)      (ns)      (ns)      (ns)      (ns)       (ns)
======== ======= ========= ========= ========= ========= ========== ========
clk      slow    1.970     2.101     2.244     0.274     1.396      0.705
clk      typical 1.254     1.341     1.425     0.171     0.876      0.465
clk      fast    0.843     0.907     0.968     0.125     0.588      0.319
pclk     slow    2.033     2.089     2.179     0.146     n/a        n/a
pclk     typical 1.273     1.310     1.370     0.097     n/a        n/a
pclk     fast    0.853     0.875     0.914     0.060     n/a        n/a
staging  slow    2.028     2.073     2.102     0.074     n/a        n/a
staging  typical 1.281     1.315     1.334     0.053     n/a        n/a
staging  fast    0.855     0.882     0.896     0.041     n/a        n/a
======== ======= ========= ========= ========= ========= ========== ========

pclk's registers are clocked 0.012 ns ahead of clk's mean at the slow
corner and 0.032 ns ahead at the fast corner. The sign-off run gives a
clock skew of 0.260 ns and a spread of the port registers around their mean
of 0.124 ns on clk (limit 0.5 ns) and 0.088 ns on pclk (limit 0.6 ns) at the
slow corner, 0.137 ns on tclk in capture (limit 1.2 ns), and a worst
register clock slew of 67 ps at the typical corner (limit 150 ps) (R1).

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
reaches with ``set_max_delay 8.695 -ignore_clock_latency`` and take it off
hold. In mode func each reset is timed to the two flops of its
synchronizer, and in mode shift ``test_mode`` takes it past the synchronizer
to every register of its domain. In mode capture both resets are held by
case analysis and not timed. The worst slack against the bound inside the
block, at the slow corner, is given below (R1).

========== ============ ============
Reset      func (ns)    shift (ns)
========== ============ ============
rst_n      +7.886       +6.083
presetn    +8.123       +6.645
========== ============ ============

The chip must apply the same maximum delay of 8.695 ns from the block's
``rst_n`` and ``presetn`` pins in its own timing, on the block's netlist and
parasitics. The Liberty models cannot hold this bound, because they turn
each reset pin into setup and hold arcs against the clock pin with the
tree's insertion folded in. On this layout the func models show 1.71 ns
(``rst_n``) and 1.78 ns (``presetn``) more slack than the flat block at the
slow corner, and 0.77 ns and 0.74 ns more at the fast corner (R4).

6. Scan
=======

Every flip-flop is a scan flip-flop, and the nine chains are stitched by
location. Each scan output passes an AND with ``scan_en``, so it is held low
in mode func. No chain inverts its data between flops. The chains are
listed below (R6).

========== ====== =============== ================ ==========
Chains     Clock  Input           Output           Length
========== ====== =============== ================ ==========
0 to 6     clk    scan_in[6:0]    scan_out[6:0]    587 each
7          clk    scan_in[7]      scan_out[7]      588
8          pclk   scan_in[8]      scan_out[8]      411
========== ====== =============== ================ ==========

The chains hold all 5,108 flip-flops, and the scan check shifted all nine
chains through the routed netlist without a wrong bit (R1). The test
controls are set by mode as given below.

========== ========== ============ =============================================
Mode       scan_en    test_mode    Clocks
========== ========== ============ =============================================
func       0          0            clk 115 MHz, pclk 50 MHz, asynchronous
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
window from 1.98 to 10.85 ns after the edge at the pins: the insertion
delay of section 4.2 is 1.98 ns at the slow corner and 0.85 ns at the fast
corner, and the window must hold at both. ``scan_en`` reaches the
scan-enable pin of every scan flip-flop, the test enable of every clock gate
and the gate in front of each scan output, in both domains, and the
sign-off command times each of them for the window.

6.2 Capture on one clock
------------------------

Mode capture is timed on one test clock, tclk, of 40 ns, created on both
clock ports, so every path between the domains is a single-cycle path
checked for setup and for hold at the same edge. The procedure needs no
same-edge hold between the domains, but it is met, with the two clock pins
driven at the same instant. A pattern may pulse both domains in one capture
cycle only if the skew between the block's clk and pclk pins stays within
the smallest same-edge hold slack between the domains, which ``make
domain-hold`` gives as below on the layout of release 1.3 (R11; R3 on that
of 1.2 gave +0.128 ns where 1.3 gives +0.127 ns). Each row is the worst hold
path from one domain's registers into the other's, with the 50 ps hold
uncertainty of capture already taken.

=============== ========== ========== ==========
Path            Slow (ns)  Typical    Fast (ns)
                           (ns)
=============== ========== ========== ==========
pclk into clk   +0.565     +0.297     +0.144
clk into pclk   +0.315     +0.200     +0.127
=============== ========== ========== ==========

A pclk pin clocked later than the clk pin reduces the margin of the
clk-into-pclk paths, and a clk pin clocked later that of the pclk-into-clk
paths.
The chip may therefore pulse both domains in one capture cycle while its
clk-to-pclk pin skew stays within 0.127 ns (pclk late) and 0.144 ns (clk
late) at the fast corner. Beyond that, one domain per capture cycle stays
the procedure, and the Liberty models, which have no arcs between the
domains, cannot show the limit.

The sign-off run found the following worst slacks in the test modes (R1).
In mode shift the worst setup slack is +6.083 ns at the slow corner, on the
recovery of a register from ``rst_n``, and the worst hold slack +0.102 ns at
the fast corner, on a scan path inside clk. In mode capture the worst setup
slack is +21.993 ns at the slow corner, from ``apb_paddr[6]`` into the APB
read data, and the worst hold slack +0.102 ns at the fast corner, on the
same scan path as in shift.

7. Port budgets
===============

The chip must meet the interface budgets below in all three modes. A
budget is the time that the chip's side of a path may take, counted from
the clock edge at the block's mean register arrival of section 4.2. Each
input is assumed to be driven by an sg13g2_buf_4 and each output to carry
10 fF. The minimum delay is 0 ns in both directions, so the chip's side must
hold its data at least until that edge.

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
sign-off run found every port within its budget in all three modes (R1). In
mode func the output ``vid_in_ready`` keeps the least setup slack of the
ports, +1.026 ns at the slow corner, and the input ``apb_pwdata[15]`` the
least hold slack, +0.123 ns at the fast corner. The 128 history data inputs
hold between +0.140 and +0.218 ns at the fast corner.

``test_mode`` is static and has no budget. ``scan_en`` has none in modes
func and shift, and its window in mode capture is given in section 6.1.
``rst_n`` and ``presetn`` are covered by section 5.

8. Power
========

The sign-off run measured the power of the workload bench at the typical
corner (typ_1p20V_25C) in mode func, averaged over the whole workload of
97 us, which includes an idle stretch. The groups are given below (R1).

================================= ============
Group                             Power (mW)
================================= ============
Sequential                        19.12
Combinational                     4.72
Clock tree and gates              7.99
Standard cells, total             31.83
SRAMs (10)                        16.45
Block, total                      48.27
================================= ============

The SRAMs take 34% of the total. Leakage is 0.012 mW. The idle power check
simulates the same bench on the routed netlist and compares a busy window
of back-to-back sweeps with an idle window after the pipeline has drained,
at the typical corner in mode func, on wires extracted from the layout with
the kit's rules (R1). Its results are given below.

================================= ============ ============
Figure                            Busy (mW)    Idle (mW)
================================= ============ ============
Standard cells                    33.97        4.17
SRAMs (outside the ratio)         19.01        0.99
================================= ============ ============

The standard cells draw 12.3% of their full-load power when idle, against a
limit of 15%. More than half of the idle power (2.24 mW, R1) is the clock
tree and the clock gates, which keep toggling with no traffic (*Run record:
idle power of scd*).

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

The block was built with 104 clusters of spare cells for later metal-only
changes, one within 150 um in x plus y of every logic cell (*Sea-Clutter
Decorrelator: Specification*, section 10). The largest such distance in the
release 1.2 layout is 142.9 um, from the input buffer of ``vid_in_data[9]``
to cluster c076 (R1). The change of release 1.3 used two inverters and the
o21ai of cluster c077, near the east edge, and the mux of cluster c031,
beside the APB registers (R7). The table gives what remains for a next
change.

=============================================== ==================================
Item                                            After release 1.3
=============================================== ==================================
complete clusters (16 cells, none in use)       102 of 104
cells left in c077 and c031                     every cell but the four used; the
                                                tie high of c077 that fed the
                                                o21ai drives nothing
largest distance to a complete cluster          206.6 um, from hold16596 to
                                                cluster c040
=============================================== ==================================

A next change finds a complete cluster within 206.6 um of any logic cell,
and the nine unused logic cells of c077 and the eleven of c031 nearer where
those clusters stand.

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
1.3. The models and SPEF files are made on the sign-off command's parasitics
of the same layout (R8).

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
           crossing bounds, for the flat netlist only   capture
========== ============================================ ========================

``make handoff-check`` reads the views back as the chip will and passed 5 of
5 on the views of release 1.3 (R8). The LEF was read with the kit's
technology LEF against the layout's DEF. The abstract was placed at R0
under a trial grid of TopMetal2 straps 15 um wide, each net every 100 um, VDD from 20 um and VSS from 70 um above
the block's south edge, and the grid generator joined them to the TopMetal1
pins with 7 TopVia2 cuts at each of the 496 crossings of each net, every one
under a feed point of section 3.2. Each corner's model of each mode was
timed in a wrapper against the flat block on the same SPEF (largest
difference 6.9 ps at the slow corner and 3.3 ps at the fast one, tolerance
20 ps). The capture models are written with one clock of 40 ns on each
clock pin, because the model writer relates every arc of a clock to the
first of its source pins; under tclk on both pins, as in the read-back and
at the chip, they time like the block. Each mode's SDC was read on the
routed netlist, and the netlist was proven equal to the patched RTL of
release 1.3 with scan held off. Against the RTL of release 1.2 the same
proof fails on ``vid_out_data[8]`` and the counter's step register (R9).
Each corner's model is written in a session of its own, so the fast models
carry only the fast corner's delays.

The fill step of ``make gds`` places squares on the kit's filler datatypes
of Metal1 to Metal5, TopMetal1 and Activ, kept off every drawn shape by the
kit's fill spacing, and Activ only where no cell or SRAM stands. The fill is
floating and lies under the LEF's obstructions. The share of the die that it
adds on each layer is given below (R5).

========== ===========
Layer      Fill added
           (% of die)
========== ===========
Metal1     17.92
Metal2     23.03
Metal3     21.37
Metal4     24.80
Metal5     30.01
TopMetal1  31.74
Activ      6.16
TopMetal2  none
========== ===========

The block draws nothing on TopMetal2, fill included. The chip's straps and
fill over the outline must bring that layer to the kit's density rules.

The following figures and views are estimates or rest on an assumption.

* The SRAMs' timing and power come from the kit's Liberty, which exists at
  slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m55C only. The fast corner
  pairs cells at -40 C with SRAMs at -55 C.
* No typical Liberty model is written.
* Power was computed at the typical corner only, from a simulation without
  cell delays, so glitch power is left out.
* The drop figures are static and depend on the feed of section 3.2.
  Dynamic drop was not analysed.
* The SPEF comes from the kit's nominal extraction rules, scaled for the
  slow and fast corners.

12. Runs
========

R1 to R6 read the layout of release 1.2, which the flow of commit ffdadca
builds, and R7 to R11 the layout of release 1.3, which commit abffde6
builds from it. The commands are given below.

===== ============================================================ ================================
Run   Command                                                      Result
===== ============================================================ ================================
R1    ``make signoff`` from a clean clone of commit ffdadca        ``SIGNOFF PASS``, 29 passed,
                                                                   scan 9 of 9 chains, reset 0
                                                                   unknown outputs, idle 12.3%
R2    ``signoff run signoff/scd_edgefeed.toml -D build=build       power and ir passed
      --only power,ir -j 4``
R3    ``make skew``, with ``SKEW_SPEF_DIR`` at the sign-off        18 rows, 3 corners of domain
      command's parasitics of the same layout, and ``make          hold
      domain-hold``
R4    ``make handoff``, then ``make handoff-check``                views written, read back 5 of 5,
                                                                   the grid trial included
R5    ``make gds``                                                 filled GDS written
R6    the layout's DEF and netlist, read for pins, straps,         n/a
      diodes, first cells and scan chains
R7    ``make signoff`` from a clean clone of commit abffde6        ``SIGNOFF PASS`` for ``scd``
                                                                   and ``scd-eco``, own checks
                                                                   pass on both
R8    ``make handoff``, then ``make handoff-check``, in that       views of 1.3, read back 5 of 5
      clone
R9    ``make handoff-check-netlist HANDOFF_SYN_DIR=build/syn``,    fails, as it must
      the 1.3 netlist against the 1.2 RTL
R10   ``make antenna-strict`` on the GDS of 1.3                    31 rules, 0 markers
R11   ``make domain-hold REPORT_FLOW_DIR=build/eco/flow            6 rows
      WORST_SPEF_DIR=build/signoff-eco/parasitics``, in the clone
      of R7
===== ============================================================ ================================

R2 to R6 ran in the same clone as R1, and R8 to R11 in that of R7. The fill
step of R5 ran as part of ``make signoff``. The figures of R1 also stand in *Sea-Clutter Decorrelator
(scd)*, sections 1 and 2.

The record check of R1 compares the figures with those recorded for this
layout and passed on all of them.

The following were not run or not checked: a DRC of the trial grid of R4,
which stands for one strap pattern only, the chip's own grid and clock
trees, and the halo and pin access at a chip top.
