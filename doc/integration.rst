===================================================
Sea-Clutter Decorrelator: Integration Notes
===================================================

1. Block
========

The block ``scd`` (top module ``scd_top``) is delivered as a hard macro on
IHP SG13G2 with ten RM_IHPSG13_2P_512x32_c2_bm_bist SRAMs inside. Its
behaviour at the ports is given in *Sea-Clutter Decorrelator: Ports and
Registers*, and its design in *Sea-Clutter Decorrelator: Specification*.
This document states what the chip must provide around it.

2. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff/`` from the
routed database. They are build products and are not kept in the
repository.

=================== =====================================================
View                Content
=================== =====================================================
GDS                 the routed block with cells and SRAMs merged
LEF                 abstract with pins, obstructions on Metal1 to Metal5
                    and the TopMetal1 supply straps as pins
Liberty             timing models at slow_1p08V_125C and fast_1p32V_m40C,
                    each written in a session with that corner alone
Netlist             the final Verilog netlist, with scan
SPEF                extracted parasitics at each corner
SDC                 one file for each mode, func and shift
=================== =====================================================

3. Placement in the chip
========================

The outline is a rectangle with a 3:2 aspect ratio, long edges north and
south. Each interface has its own edge, and the chip's neighbours are
expected on that side.

============= ======== =========================================================
Interface     Edge     Neighbour and budget
============= ======== =========================================================
vid_in        west     pulse-compression block; 4.0 ns in and out
hist_in,      north    memory fabric across the die; 4.7 ns in and out, pins
hist_out               interleaved in and out by bit over the middle of the edge
vid_out       east     scan converter; 4.5 ns in and out
APB           south    50 MHz APB on pclk; 9.0 ns in and out
clocks,       south    clk enters at the middle of the south edge
resets, test
============= ======== =========================================================

The budgets count from the mean clock arrival at the block's registers,
with a sg13g2_buf_4 driving each input and 10 fF on each output. The block
draws nothing on TopMetal2, which is left to the chip.

4. Power
========

The supply pins are the vertical TopMetal1 straps of the block's grid, VDD
and VSS. The chip's horizontal TopMetal2 straps must cross them at a pitch
of 100 um or less, starting 50 um from the south edge, and connect to every
strap they cross. The block's drop analysis feeds each rail at exactly those
crossings. With that feed the static drop inside the block is 0.09% of the
supply at the workload's power (sign-off run of the README), against a limit
of 3%. The chip's own drop adds to the block's, so the chip's grid must keep
its share within what is left of the chip's budget.

5. Clocks, resets and modes
===========================

clk (115 MHz) and pclk (50 MHz) are asynchronous, and each must run while
its reset is held. Both resets are asserted asynchronously and must be held
low for at least 4 cycles of each clock, whichever is longer. After ``rst_n``
the block fetches its configuration from the APB shadow registers and
initializes its memories for 512 cycles before it takes video.

In mode func, ``scan_en`` and ``test_mode`` are 0. In mode shift both are 1,
and the nine chains shift at 25 MHz: ``scan_in[7:0]`` to ``scan_out[7:0]`` in
clk and ``scan_in[8]`` to ``scan_out[8]`` in pclk. ``test_mode`` hands the
reset pins straight to the registers.

6. History streams
==================

The memory fabric must deliver the history words in the order of the cell
beats, each by 9 cycles after its cell's ``vid_in`` transfer, or the block
stalls. It must restart both history streams with ``rst_n``, as the port
document says in section 5.2.
