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

Every figure below was taken from the layout built by the flow of commit
1f1236a (final DEF with SHA-256 beginning f2c3b5d9). Each figure names its
run by the labels of section 11, where the commands are listed.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is given in the table below (R7). The origin is the lower left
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
that reaches 0.72 um inside. The table below gives them by edge (R7).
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

Each input meets a buffer at the pin, with an sg13g2_antennanp diode on the
same net, so a long wire of the chip cannot charge the block's gates beyond
the kit's ratio. In this layout that holds for 210 of the 212 inputs. The
diodes of clk and pclk sit on leaf nets of their clock trees
(``clknet_leaf_72_clk``, ``clknet_leaf_16_pclk``), so these two pins reach
the gates of the tree roots only, and the chip must keep their wires within
the antenna ratio itself (R7).

The hand-off LEF carries the layout tool's antenna figures, with an
ANTENNAGATEAREA or ANTENNADIFFAREA on every signal pin. The figures by
group are listed below (R6).

=================================== ======= ============= ===============
Pins                                Count   Gate (um2)    Diffusion (um2)
=================================== ======= ============= ===============
inputs, one buffer and a diode      190     0.1092 or     2.0154
                                            0.1807
apb_paddr[4], buffer and diode      1       0.3146        2.0154
test_mode, buffer and diode         1       1.4508        2.0154
clk, two tree roots                 1       2.1762        none
pclk, one tree root                 1       1.4508        none
inputs the design does not read     18      none          2.0154
(apb_paddr[1:0], apb_pwdata[31:16])
outputs, one driver each            193     none          0.7086
=================================== ======= ============= ===============

3. Supply
=========

3.1 Grid
--------

The supply pins are the block's vertical TopMetal1 straps, listed below
(R7). Each runs the full height of the die, from y = 0 to 1,583.82 um.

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
48.03 mW, against the limit of 3% on each rail. The results are given
below.

================================== ======== =================== ===================
Feed                               Run      VDD                 VSS
================================== ======== =================== ===================
every strap, each 100 um along y,  R2       0.076% (0.907 mV)   0.077% (0.919 mV)
from y = 50 um (496 points a net)
strap ends only, 1 um inside the   R3       0.339% (4.06 mV)    0.351% (4.22 mV)
north and south edges (62 points)
================================== ======== =================== ===================

The strap-end feed is enough for the block to stay within 3%. The chip must
therefore connect every TopMetal1 strap of both nets at least at its north
and south ends, and any further crossing lowers the drop. Against a budget
of 3% (36 mV) for the whole path from the chip's supply to the cells, the
block's own drop takes 2.6% of the budget with the 100 um feed and 11.7%
with the strap-end feed. This leaves 35.1 mV or 31.8 mV to the chip's
grid.

4. Clocks
=========

4.1 Entries
-----------

clk (115 MHz) and pclk (50 MHz) are asynchronous to each other, and both run
at 25 MHz in mode shift. Both enter on the south edge, as given below (R6,
R7).

====== ========= ============== ======================================= =================
Clock  Pin x     Layer          First cells                             Pin capacitance
       (um)                                                             (slow, fast)
====== ========= ============== ======================================= =================
clk    1,188.00  Metal4         sg13g2_buf_16 (register tree root) and  81.8, 74.0 fF
                                sg13g2_buf_8 (SRAM branch root)
pclk   1,178.40  Metal4         sg13g2_buf_16 (register tree root)      19.0, 21.4 fF
====== ========= ============== ======================================= =================

4.2 Insertion delay
-------------------

The insertion delay is the mean clock arrival at the register clock pins,
taken midway between the early and late arrival. The port budgets of
section 7 count from it. The table below gives it from the sign-off run
(R1). Both modes use the same trees, so the figures are equal in func and
shift.

====== ======= ========== ========== ==========
Clock  Mode    Slow (ns)  Typical    Fast (ns)
                          (ns)
====== ======= ========== ========== ==========
clk    func    2.017      1.284      0.865
clk    shift   2.017      1.284      0.865
pclk   func    1.290      0.818      0.555
pclk   shift   1.290      0.818      0.555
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
clock pins of clk, the 411 of pclk and the SRAM clock pins (R4). The lead
is the register mean less the SRAM mean. The figures of mode shift are the
same.

====== ======= ========= ========= ========= ========= ========== ========
Clock  Corner  First     Mean      Last      Spread    SRAM mean  Lead
               (ns)      (ns)      (ns)      (ns)      (ns)       (ns)
====== ======= ========= ========= ========= ========= ========== ========
clk    slow    1.989     2.139     2.281     0.292     1.379      0.760
clk    typical 1.270     1.365     1.454     0.184     0.865      0.500
clk    fast    0.858     0.923     1.000     0.141     0.576      0.347
pclk   slow    1.292     1.369     1.647     0.355     n/a        n/a
pclk   typical 0.815     0.871     1.018     0.203     n/a        n/a
pclk   fast    0.542     0.593     0.662     0.119     n/a        n/a
====== ======= ========= ========= ========= ========= ========== ========

The sign-off run gives a clock skew of 0.338 ns, a spread of the port
registers around their mean of 0.087 ns on clk (limit 0.5 ns) and 0.266 ns
on pclk (limit 0.6 ns) at the slow corner, and a worst register clock slew
of 72 ps at the typical corner (limit 150 ps) (R1).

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
Mode shift                     rst_n and presetn held high while the chains
                               shift (test_mode bypasses the synchronizers)
============================== =================================================

The block's constraints bound each reset from its pin to the registers it
reaches with ``set_max_delay 8.695 -ignore_clock_latency`` and take it off
hold. The Liberty models cannot hold this bound, because they turn each
reset pin into setup and hold arcs against the clock pin with the tree's
insertion folded in. The chip must therefore apply the same bound from the
block's ``rst_n`` and ``presetn`` pins in its own timing, on the block's
netlist and parasitics. On the snapshot layout of commit c1a783e the models
showed 1.78 ns (``rst_n``) and 1.22 ns (``presetn``) more slack at the slow
corner than the flat block (*Run record: read-back of the hand-off views of
scd*, section 2.3).

6. Scan
=======

Every flip-flop is a scan flip-flop, and the nine chains are stitched by
location. Each scan output passes an AND with ``scan_en``, so it is held low
in mode func. No chain inverts its data between flops. The chains are
listed below (R7).

========== ====== =============== ================ ==========
Chains     Clock  Input           Output           Length
========== ====== =============== ================ ==========
0 to 6     clk    scan_in[6:0]    scan_out[6:0]    587 each
7          clk    scan_in[7]      scan_out[7]      588
8          pclk   scan_in[8]      scan_out[8]      411
========== ====== =============== ================ ==========

The chains hold all 5,108 flip-flops. The test controls are static and are
set as given below.

========== ========== ============ =============================================
Mode       scan_en    test_mode    Clocks
========== ========== ============ =============================================
func       0          0            clk 115 MHz, pclk 50 MHz
shift      1          1            clk and pclk 25 MHz
========== ========== ============ =============================================

In mode shift the sign-off run found a worst setup slack of +5.674 ns at the
slow corner and a worst hold slack of +0.093 ns at the fast corner (R1).
Capture, with ``scan_en`` low and ``test_mode`` high, has no constraints and
was not timed.

7. Port budgets
===============

The chip must meet the interface budgets below in both modes. A budget is
the time that the chip's side of a path may take, counted from the clock
edge at the block's mean register arrival of section 4.2. Each input is
assumed to be driven by an sg13g2_buf_4 and each output to carry 10 fF. The
minimum delay is 0 ns in both directions, so the chip's side must hold
its data at least until that edge.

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
sign-off run found every port within its budget in both modes (R1).

``scan_en`` and ``test_mode`` are static and have no budget. ``rst_n`` and
``presetn`` are covered by section 5.

8. Power
========

The sign-off run measured the power of the workload bench at the typical
corner (typ_1p20V_25C) in mode func, averaged over the whole workload of
97 us, which includes an idle stretch. The groups are given below (R1).

================================= ============
Group                             Power (mW)
================================= ============
Sequential                        19.10
Combinational                     4.61
Clock tree and gates              7.87
Standard cells, total             31.58
SRAMs (10)                        16.45
Block, total                      48.03
================================= ============

The SRAMs take 34% of the total. Leakage is 0.011 mW. The idle power check
simulates the same bench on the routed netlist and compares a busy window
of back-to-back sweeps with an idle window after the pipeline has drained,
at the typical corner in mode func (R5). Its results are given below.

================================= ============ ============
Figure                            Busy (mW)    Idle (mW)
================================= ============ ============
Standard cells                    33.63        4.21
SRAMs (outside the ratio)         19.01        0.99
================================= ============ ============

The standard cells draw 12.5% of their full-load power when idle, against a
limit of 15%. More than half of the idle power is the clock tree and the
clock gates, which keep toggling with no traffic (*Run record: idle power
of scd*).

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

10. Views
=========

``make handoff`` writes the views below from the routed database. The
models and SPEF files are made on the sign-off command's parasitics of the
same layout (R6).

========== ============================================ ========================
View       Content                                      Corners and modes
========== ============================================ ========================
GDS        the routed block with cells and SRAMs        n/a
           merged
LEF        abstract with pins, antenna figures,         n/a
           obstructions on Metal1 to Metal5 and
           TopMetal1, supply straps as pins
Liberty    timing models with clock tree paths          slow_1p08V_125C and
                                                        fast_1p32V_m40C, each
                                                        in func and shift
Netlist    the routed Verilog netlist, with scan        n/a
SPEF       the sign-off command's extraction, at a      slow_1p08V_125C and
           capacitance scale of 1.12 (slow) and 0.88    fast_1p32V_m40C
           (fast)
SDC        port budgets, case analysis, reset and       func and shift
           crossing bounds, for the flat netlist only
========== ============================================ ========================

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

On this layout ``make handoff`` of commit 1f1236a stops at the antenna step,
after writing the models, SPEF, SDC, netlist and abstract and before
copying the GDS. The step requires a gate area on every connected input,
and the 18 inputs that the design does not read now reach only their
diodes. The LEF therefore keeps the layout tool's figures of section 2.3,
without a zero ANTENNAGATEAREA on those 18 pins.

11. Runs
========

All runs read the layout of section 1. The commands are given below.

===== ============================================================ ================================
Run   Command                                                      Result
===== ============================================================ ================================
R1    ``signoff run signoff/scd.toml -D build=build/c1 --out       28 checks passed, ir did not
      build/so-c1``                                                run and record failed (below)
R2    ``signoff run signoff/scd.toml --only power,ir -D            power and ir passed
      build=build/c1 --out build/integ-ir-c1``
R3    ``signoff run signoff/scd_edgefeed.toml -D build=build/c1    power and ir passed
      --out build/so-edge-c1``
R4    ``make skew FLOW_DIR=build/c1/flow                           12 rows
      SKEW_SPEF_DIR=build/so-c1/parasitics``
R5    ``make check-idle-power FLOW_DIR=build/c1/flow``             passed, 12.5%
R6    ``make handoff FLOW_DIR=build/c1/flow                        stopped at the antenna step
      HANDOFF_SPEF_DIR=build/so-c1/parasitics``
R7    the layout's DEF and netlist, read for pins, straps,         n/a
      diodes and scan chains
===== ============================================================ ================================

R4 to R6 also named a technology folder written by the technology set-up
of the same commit, R6 wrote into a folder of its own, and R4 and R6 kept
the layout from being rebuilt with ``-o build/c1/flow/final.odb``.

In R1 the ir check read feed points at x = 28.96 um and 66.76 um, the strap
positions of the earlier outline of 2,372.16 x 1,591.38 um, which lie on no
strap of this layout. R2 repeated power and ir with the committed feed
points, which match this layout. The record check of R1 failed on two
figures against the recorded ones: a wire length of 2.641 m against 2.396 m,
and 4,064 excepted endpoints against 4,056. The block is therefore not
signed off on this layout until the figures are recorded again.

The following were not run or not checked: the kit's extra DRC rules and
density rules, capture timing in test, whether the chip's grid tool places
TopVia2 on pins under the TopMetal1 obstruction, the halo and pin access at
a chip top, and a read-back of these views by ``make handoff-check``.
