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

The block is delivered as release 1.4. The detection flag is 0 on the data
beat that carries ``vid_out_last``, and the detections counter does not
count that cell (*Sea-Clutter Decorrelator: Specification*, section 11), as
in release 1.3, now in every layer. Against 1.3 it takes back cell area and
power, drives each clock pin from an entry buffer, and keeps the outline,
the pins and the supply straps. Its base layers are new, so a chip that
placed release 1.3 takes all of its views again.

Sections 2 to 11 give the figures of the release 1.4 layout and its GDS with
metal and active fill added by ``make gds``. Each figure names its run by the
labels of section 12, where the commands are listed.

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
its own, and each clock pin its entry buffer (section 4.1). Each of these
buffers and each diode is fixed on the free row sites nearest its pin, the
port buffers and diodes before the spare clusters and the entry buffers with
the clock tree, and the net from the pin to the buffer takes no other cell.
Every port and entry buffer stands within 24.4 um and every diode within
21.2 um of its pin centre, most of which is the margin between die and core
(R1). The gates of every connected input therefore stand within 25 um of
the pin.

The hand-off LEF carries an ANTENNAGATEAREA and an ANTENNADIFFAREA on every
input and an ANTENNADIFFAREA on every output. The figures by group are
listed below (R4).

=================================== ======= ============= ===============
Pins                                Count   Gate (um2)    Diffusion (um2)
=================================== ======= ============= ===============
inputs into one sg13g2_buf_1        191     0.1807        2.0154
vid_in_header, into one             1       0.3146        2.0154
sg13g2_buf_4
clk and pclk, into one sg13g2_buf_8 2       0.7254        2.0154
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
47.17 mW, against the limit of 3% on each rail. The results are given
below.

================================== ======== =================== ===================
Feed                               Run      VDD                 VSS
================================== ======== =================== ===================
every strap where it crosses a     R1       0.066% (0.789 mV)   0.063% (0.750 mV)
TopMetal2 strap of its net, each
net every 100 um, VDD from y =
20 um and VSS from y = 70 um (496
points a net)
strap ends only, 1 um inside the   R2       0.326% (3.91 mV)    0.335% (4.02 mV)
north and south edges (62 points)
================================== ======== =================== ===================

The feed of R1 is the trial grid of section 11, which placed a via under
each of its points (R4). The strap-end feed is enough for the block to stay
within 3%. The chip must therefore connect every TopMetal1 strap of both
nets at least at its north and south ends, and any further crossing lowers
the drop. Against a budget of 3% (36 mV) for the whole path from the chip's
supply to the cells, the block's own drop on the worse rail takes 2.2% of
the budget with the 100 um feed and 11.2% with the strap-end feed. This
leaves 35.2 mV or 32.0 mV to the chip's grid.

4. Clocks
=========

4.1 Entries
-----------

clk (115 MHz) and pclk (50 MHz) are asynchronous to each other in mode
func. In modes shift and capture both run at 25 MHz, and in capture the
tester drives both from one timebase. Both enter on the south edge, as given
below (R1, R6). Each clock pin drives one sg13g2_buf_8 entry buffer, fixed on
the free row site nearest the pin as the port buffers are, and carries its
antenna diode. The load is measured on the sign-off command's parasitics of
the two corners, wire and both input pins included, against the
specification's 20 fF (R1).

====== ========= ======== =============================== ========== ==========
Clock  Pin x     Layer    Entry buffer                    Load, slow Load, fast
       (um)                                               (fF)       (fF)
====== ========= ======== =============================== ========== ==========
clk    1,188.00  Metal4   sg13g2_buf_8, 24.4 um from the  13.38      13.99
                          pin
pclk   1,178.40  Metal4   sg13g2_buf_8, 20.7 um from the  12.92      13.63
                          pin
====== ========= ======== =============================== ========== ==========

Behind the clk entry buffer stand the root of clk's register tree and the
root of the SRAM branch. Behind the pclk entry buffer five sg13g2_buf_2 delay
pclk so that its registers' mean arrival matches clk's at the slow corner,
which test capture on one clock needs (section 6.2). In release 1.3 the clk
pin drove the register tree root 495 um away directly and carried 87.1 fF at
the slow corner.

4.2 Insertion delay
-------------------

The insertion delay is the sign-off command's mean clock arrival at the
port registers, the 568 registers of clk and the 300 of pclk that the ports
reach in mode func, and in mode capture all 5,108 registers of tclk. The
port budgets of section 7 count from it, and it includes the entry buffer.
The table below gives it from the sign-off run (R1). Mode shift counts seven
scan ports more and gives the same figures.

====== ======= ========== ========== ==========
Clock  Mode    Slow (ns)  Typical    Fast (ns)
                          (ns)
====== ======= ========== ========== ==========
clk    func    2.107      1.340      0.905
clk    shift   2.107      1.340      0.905
pclk   func    2.111      1.322      0.882
pclk   shift   2.111      1.322      0.882
tclk   capture 2.107      1.339      0.903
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
take the pclk shadow registers, and the SRAM clock pins, on the sign-off
command's parasitics (R3). The SRAM clock lead is the register mean less the
SRAM mean. The figures of mode shift are the same.

======== ======= ========= ========= ========= ========= ========== ========
Group    Corner  First     Mean      Last      Spread    SRAM mean  Lead
                 (ns)      (ns)      (ns)      (ns)      (ns)       (ns)
======== ======= ========= ========= ========= ========= ========== ========
clk      slow    2.082     2.237     2.391     0.309     1.460      0.777
clk      typical 1.332     1.427     1.531     0.199     0.917      0.510
clk      fast    0.903     0.966     1.031     0.129     0.621      0.345
pclk     slow    2.198     2.239     2.287     0.089     n/a        n/a
pclk     typical 1.375     1.405     1.427     0.052     n/a        n/a
pclk     fast    0.919     0.939     0.951     0.032     n/a        n/a
staging  slow    2.082     2.215     2.271     0.189     n/a        n/a
staging  typical 1.342     1.424     1.464     0.122     n/a        n/a
staging  fast    0.916     0.973     1.001     0.085     n/a        n/a
======== ======= ========= ========= ========= ========= ========== ========

pclk's registers are clocked 0.002 ns after clk's mean at the slow corner
and 0.027 ns ahead of it at the fast corner, which carries the same-edge
hold of section 6.2. The sign-off run gives a clock skew of
0.294 ns and a spread of the port registers around their mean of 0.136 ns
on clk (limit 0.5 ns) and 0.046 ns on pclk (limit 0.6 ns) at the slow
corner, 0.147 ns on tclk in capture (limit 1.2 ns), and a worst register
clock slew of 67 ps at the typical corner (limit 150 ps) (R1). The trees
are balanced without skew on purpose to a target of 0.25 ns.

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
block is +2.067 ns at the slow corner and +6.078 ns at the fast corner, in
mode shift, from ``rst_n`` through the bypass to the history output
registers (R1). In mode func no reset path is among the worst paths that
the sign-off run lists, which reach +0.801 ns.

The chip must apply the same maximum delay of 8.695 ns from the block's
``rst_n`` and ``presetn`` pins in its own timing, on the block's netlist and
parasitics. The Liberty models cannot hold this bound, because they turn
each reset pin into setup and hold arcs against the clock pin with the
tree's insertion folded in. On this layout the func models show 1.83 ns
(``rst_n``) and 1.93 ns (``presetn``) more slack than the flat block at the
slow corner, and 0.78 ns and 0.80 ns more at the fast corner (R4).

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
window from 2.11 to 10.90 ns after the edge at the pins: the insertion
delay of section 4.2 is 2.11 ns at the slow corner and 0.90 ns at the fast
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
domain-hold`` gives as below on the layout of release 1.4 (R3). Each row is
the worst hold path from one domain's registers into the other's, with the
50 ps hold uncertainty of capture already taken. Capture's hold repair
brings these paths to 0.17 ns on global-route estimates and again on the
extracted layout.

=============== ========== ========== ==========
Path            Slow (ns)  Typical    Fast (ns)
                           (ns)
=============== ========== ========== ==========
pclk into clk   +0.765     +0.421     +0.206
clk into pclk   +0.478     +0.288     +0.165
=============== ========== ========== ==========

A pclk pin clocked later than the clk pin reduces the margin of the
clk-into-pclk paths, and a clk pin clocked later that of the pclk-into-clk
paths. The chip may therefore pulse both domains in one capture cycle while
its clk-to-pclk pin skew stays within 0.165 ns (pclk late) and 0.206 ns (clk
late) at the fast corner. Beyond that, one domain per capture cycle stays the
procedure, and the Liberty models, which have no arcs between the domains,
cannot show the limit. Release 1.3 gave 0.127 ns and 0.144 ns.

The sign-off run found the following worst slacks in the test modes (R1).
In mode shift the worst setup slack is +2.067 ns at the slow corner, on the
recovery of a history output register from ``rst_n`` through the reset
bypass, and the worst hold slack +0.053 ns at the fast corner, from a
staging register of clk into the map engine's copy of it. In mode capture
the worst setup slack is +23.148 ns at the slow corner, from
``apb_paddr[6]`` into the APB read data, and the worst hold slack +0.053 ns
at the fast corner, on the same path as in shift.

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
mode func the input ``hist_in_valid`` into the history buffer's clock gate
keeps the least setup slack of the ports, +2.727 ns at the fast corner, and
``hist_in_data[120]`` the least hold slack, +0.058 ns at the fast corner. At
the slow corner no port path is among the worst setup paths that the run
lists, which reach +0.801 ns.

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
Sequential                        18.87
Combinational                     4.20
Clock tree and gates              7.66
Standard cells, total             30.73
SRAMs (10)                        16.45
Block, total                      47.17
================================= ============

The SRAMs take 35% of the total. Leakage is 0.011 mW. The idle power check
simulates the same bench on the routed netlist and compares a busy window
of back-to-back sweeps with an idle window after the pipeline has drained,
at the typical corner in mode func, on wires extracted from the layout with
the kit's rules (R1). Its results are given below.

================================= ============ ============
Figure                            Busy (mW)    Idle (mW)
================================= ============ ============
Standard cells                    32.55        4.02
SRAMs (outside the ratio)         19.01        0.99
================================= ============ ============

The standard cells draw 12.3% of their full-load power when idle, against a
limit of 15% (release 1.1: 11.5%). More than half of the idle power
(2.28 mW, R1) is the clock tree and the clock gates, which keep toggling
with no traffic (*Run record: idle power of scd*).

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
Decorrelator: Specification*, section 10). In the release 1.4 layout all
104 are complete and none is in use, and the largest such distance is
142.9 um, from the input buffer of ``vid_in_data[9]`` to cluster c076 (R1).
A metal-only change on this layout starts from its final DEF, whose SHA-256
is given in *Sea-Clutter Decorrelator (scd)*, section 1, and uses the
scripts of the specification's section 11.3.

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
1.4. The models and SPEF files are made on the sign-off command's parasitics
of the same layout (R4).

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
5 on the views of release 1.4 (R4). The LEF was read with the kit's
technology LEF against the layout's DEF. The abstract was placed at R0
under a trial grid of TopMetal2 straps 15 um wide, each net every 100 um,
VDD from 20 um and VSS from 70 um above the block's south edge, and the grid
generator joined them to the TopMetal1 pins at each of the 496 crossings of
each net, every one under a feed point of section 3.2. Each corner's model
of each mode was timed in a wrapper against the flat block on the same SPEF
(largest difference 7.7 ps at the slow corner and 0.8 ps at the fast one,
tolerance 20 ps). The capture models are written with one clock of 40 ns on
each clock pin, because the model writer relates every arc of a clock to the
first of its source pins; under tclk on both pins, as in the read-back and at
the chip, they time like the block. Each mode's SDC was read on the routed
netlist, and the netlist was proven equal to the RTL of release 1.4 with
scan held off. Each corner's model is written in a session of its own, so
the fast models carry only the fast corner's delays.

The fill step of ``make gds`` places squares on the kit's filler datatypes
of Metal1 to Metal5, TopMetal1 and Activ, kept off every drawn shape by the
kit's fill spacing, and Activ only where no cell or SRAM stands. The fill is
floating and lies under the LEF's obstructions. The share of the die that it
adds on each layer is given below (R5).

========== ===========
Layer      Fill added
           (% of die)
========== ===========
Metal1     18.30
Metal2     23.31
Metal3     21.37
Metal4     24.89
Metal5     30.20
TopMetal1  31.74
Activ      6.16
TopMetal2  none
========== ===========

The block draws nothing on TopMetal2, fill included. The chip's straps and
fill over the outline must bring that layer to the kit's density rules. On
this GDS the stricter antenna deck found no marker in 31 rules (R7), and the
kit's full deck with its extra and density rules failed only TM2.c, the
density of TopMetal2 (R8).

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

R1 to R11 read the layout of release 1.4, which commit aaf2728 builds, in
one clean clone. The commands are given below.

===== ============================================================ ================================
Run   Command                                                      Result
===== ============================================================ ================================
R1    ``make signoff`` from a clean clone of commit aaf2728        ``SIGNOFF PASS``, 30 passed,
                                                                   scan 9 of 9 chains, reset 0
                                                                   unknown outputs, idle 12.3%,
                                                                   clock pin loads within 20 fF
R2    ``signoff run signoff/scd_edgefeed.toml -D build=build       power and ir passed
      --only power,ir -j 4``
R3    ``make skew SKEW_SPEF_DIR=build/signoff-full/parasitics``    18 rows, 6 rows of domain hold
      and ``make domain-hold``
R4    ``make handoff``, then ``make handoff-check`` and ``make     views written, read back 5 of 5,
      handoff-check-bad``                                          the grid trial included; each
                                                                   broken view fails
R5    ``make gds``, within R1                                      filled GDS written
R6    the layout's DEF and netlist, read for pins, straps,         n/a
      diodes and scan chains
R7    ``make antenna-strict``                                      31 rules, 0 markers
R8    ``signoff run signoff/scd_fulldeck.toml -D build=build       ``SIGNOFF OPEN``, drc open on
      --record``                                                   TM2.c alone
R9    ``signoff run signoff/scd.toml -D build=build --release``    ``SIGNOFF PASS``, 30 passed
R10   ``make worst-paths``                                         worst paths written
R11   ``make area-attribution BASE_FLOW_DIR=`` the flow folder of  1.4 against 1.2 attributed,
      a build of release 1.2 (abffde6's base)                      hold buffers classed
===== ============================================================ ================================

The figures of R1 also stand in *Sea-Clutter Decorrelator (scd)*, sections
1 and 2. The record check of R1 compares the figures with those recorded for
this layout and passed on all of them.

The following were not run or not checked: a DRC of the trial grid of R4,
which stands for one strap pattern only, the chip's own grid and clock
trees, and the halo and pin access at a chip top.
