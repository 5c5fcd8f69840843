.. ============================================================================
.. handoff.rst : hand-off views read back as the chip reads them
.. ============================================================================

=====================================================
Run record: read-back of the hand-off views of scd
=====================================================

1. Run
======

``make handoff`` writes the block's views for the chip top (GDS, abstract
LEF, Liberty at the slow and fast corners, routed netlist, SPEF and one SDC
for each mode). The targets of ``mk/handoff.mk`` add the port antenna
figures to the LEF and read every view back in the way the chip team will
use it. Each check writes ``build/handoff/readback/NAME.txt``, whose last
line is the verdict, and fails when it cannot finish.

================================ ==============================================
Target                           Work
================================ ==============================================
``handoff-antenna``              gate and diffusion area behind each port
                                 (``port_antenna.txt``), written into the LEF;
                                 a step of ``make handoff``
``handoff-check-lef``            the LEF with the kit's tech LEF, against the
                                 layout's DEF
``handoff-check-liberty``        each corner's model in a wrapper against the
                                 flat block on the same SPEF
``handoff-check-sdc``            each mode's SDC on the routed netlist with the
                                 cell and SRAM Liberty and the SPEF
``handoff-check-netlist``        the routed netlist against the RTL, scan held
                                 off, as ``ci-equiv`` proves a stage
``handoff-check``                all four, closing on a count of passes
``handoff-check-parasitics``     the Liberty comparison on the sign-off
                                 command's parasitics (outside
                                 ``handoff-check``, see section 4)
``handoff-check-bad``            one broken copy of a view for each check
================================ ==============================================

The run below was made on the snapshot of the routed layout of commit
c1a783e, the layout of the README's sign-off run, with the scripts of
commit c25f7c3. The snapshot holds that layout's ``build/`` folders: the
hand-off views, the final database, DEF and netlist, the technology set-up,
the synthesis stages and the sign-off command's parasitics. The views were
linked into a folder of their own, with the LEF copied, and the targets ran
with ``mk/handoff.mk`` included by the Makefile. Each target ran on its own,
in the order of the table below, with these variables::

  make TARGET HANDOFF_DIR=<views> TECH_DIR=<set-up> FLOW_DIR=<layout> \
      SYN_DIR=<synthesis> SIGNOFF_SPEF_DIR=<sign-off parasitics>

The run times on four threads are listed below.

================================ ============
Target                           Time (s)
================================ ============
``handoff-antenna``              1
``handoff-check``                18 (netlist 12, each other check 1 or less)
``handoff-check-parasitics``     2
``handoff-check-bad``            33
================================ ============

2. Results on the layout of commit c1a783e
==========================================

This section holds the figures of the snapshot and is replaced when the
release layout is read back.

2.1 Antenna figures
-------------------

The abstract writer already gives most pins their figures: 387 of the 405
signal pins came with a gate or diffusion area (389 figures), and every one
agrees with the layout to 0.0001 um2. The 18 pins without one are the inputs that the
design leaves unconnected (``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``),
which now carry ``ANTENNAGATEAREA 0.0000``. The figures by group are given
in the table below.

=================================== ======= ============== ==================
Ports                               Count   Gate (um2)     Diffusion (um2)
=================================== ======= ============== ==================
inputs into one gate                190     0.1807         0
apb_pwdata[11], with a diode        1       0.1807         2.0154
pclk, with a diode                  1       0.7254         2.0154
clk (two gates), test_mode          2       1.4508         0
unconnected inputs                  18      0              0
outputs, one driver each            193     0              0.7086
=================================== ======= ============== ==================

The step reports ``lef_antenna: 405 signal pins, 18 figures inserted, 389
kept from the layout tool`` and, run again on its own output, inserts none.

2.2 LEF
-------

The macro is 2,372.16 x 1,591.38 um, class BLOCK, the die of the final DEF.
Its 405 signal pins are the netlist's ports, each on the edge that the
integration notes give its interface. The pins by edge are listed below.

====== ===== ======= ================== ============= ============
Edge   Pins  Layer   Span (um)          Pitch (um)    Flow pitch
====== ===== ======= ================== ============= ============
north  260   Metal4  688.80 to 1,683.36 3.84          3.84
south  105   Metal4  787.68 to 1,286.88 4.80          4.80
east   20    Metal3  1,249.08 to        9.24 or 9.66  9.60
                     1,431.36
west   20    Metal3  1,249.08 to        9.24 or 9.66  9.60
                     1,431.36
====== ===== ======= ================== ============= ============

VDD and VSS have 31 TopMetal1 straps each, 2.2 um wide at a 75.6 um pitch,
from x = 27.86 um and 65.66 um. Metal1 to Metal5 and TopMetal1 are
obstructed over the whole outline, and nothing lies on TopMetal2. The tool
reads an antenna figure on every signal pin. The check fails on the side
pins only:

::

  FAIL 19 of 19 gaps on the east edge are off the 9.60 um pitch: vid_out_valid to
       vid_out_ready 9.66, vid_out_ready to vid_out_header 9.66, vid_out_header to
       vid_out_last 9.24
  readback_lef: FAIL, 2 faults

The flow asks for a side pitch of 9.60 um, which is not a whole number of
the 0.42 um Metal3 tracks, so each pin snaps to the nearest track. The fix
belongs in the flow's pin settings (section 4).

2.3 Liberty
-----------

In each corner the model is instantiated in a wrapper with the block's
ports and timed under the func SDC. The same SDC times the routed block flat
on the hand-off SPEF of that corner. The hand-off SDC counts port delays
from a register's clock pin inside the block, which the model lacks, so
both sides count them from the clock ports instead. The worst setup and
hold slack at each port is then compared. The differences are given below
as model minus flat.

====== ================ ===================== =====================
Corner Ports compared   Largest setup         Largest hold
====== ================ ===================== =====================
slow   372              -7.3 ps, vid_in_ready -1.4 ps,
                                              hist_out_data[31]
fast   372              -4.0 ps, apb_paddr[7] -0.6 ps,
                                              hist_out_data[106]
====== ================ ===================== =====================

The tolerance is 20 ps. Both sides see the same netlist and wires, so they
differ only through the model's tables and the coupling capacitance, which
the model's extraction grounds and the SPEF lists. The input slew of zero
lies on the tables' first index, and the 10 fF output load between their
indices of 1.5 and 23.4 fF. 20 ps is under half of the 50 ps hold
uncertainty, the smallest margin that the chip adds at these ports. Both
corners pass:

::

  readback_liberty slow: PASS, 0 faults, largest difference 7.3 ps at vid_in_ready, tolerance 20 ps
  readback_liberty fast: PASS, 0 faults, largest difference 4.0 ps at apb_paddr[7], tolerance 20 ps

Untimed on both sides are the 18 unconnected inputs, ``scan_en`` and
``test_mode`` (case analysis) and ``scan_out[8:0]``, which mode func holds
low, so the model gives them no arcs. ``rst_n`` and ``presetn`` are listed
but not compared. Their only bound is ``set_max_delay 8.695
-ignore_clock_latency``, while the model holds them as setup arcs against
the clock pin, into which the clock tree's insertion is folded. The model
reads 1.78 ns (``rst_n``) and 1.22 ns (``presetn``) more slack than the flat
block at slow, and 0.84 and 0.56 ns more at fast.

2.4 Liberty against sign-off's parasitics
-----------------------------------------

The same comparison on the sign-off command's parasitics of the same layout
(``make handoff-check-parasitics``) fails in both corners. Those files carry
a capacitance scale of 1.12 at slow and 0.88 at fast and the command's cut
resistances. The hand-off SPEF and models come from the flow's own
extraction, at one scale of 1 for both corners (the two SPEF files differ
only in rounding). The results are listed below.

====== ====================== ====================== =======
Corner Largest setup          Largest hold           Faults
====== ====================== ====================== =======
slow   +634.5 ps,             -211.7 ps,             713
       apb_paddr[11]          vid_out_data[3]
fast   -235.2 ps,             +75.4 ps,              678
       apb_paddr[10]          vid_out_last
====== ====================== ====================== =======

A positive figure is slack that the model shows and sign-off's parasitics
do not. At slow the model is optimistic in setup by up to 0.63 ns, and at
fast it is optimistic in hold by up to 75 ps on the video outputs, more
than the 50 ps hold uncertainty. With sign-off's typical file (scale 1) in
place of the slow one, the same comparison at the slow corner read
+46.5 ps at most (``apb_paddr[4]``), so the scale makes most of the
difference and the cut resistances the rest.

2.5 SDC
-------

Each mode's SDC was read on the routed netlist with the slow cell and SRAM
Liberty and the slow hand-off SPEF. Both modes pass with the figures below.

============================== ============================= ===============
Figure                         func                          shift
============================== ============================= ===============
Clocks                         clk 8.695 ns, pclk 20 ns      both 40 ns
Case analysis                  scan_en 0, test_mode 0        both 1
Object names, unmatched        2,605, 0                      2,605, 0
read_sdc and read_spef         no warning                    no warning
Commands outside SDC, files    none                          none
Inputs without input delay     presetn, rst_n (max delay)    the same
Unconstrained endpoints        the 18 unconnected inputs     the same
Worst slack on these views     +0.513 / +0.307 ns            +5.887 / +0.307
(setup / hold, slow)                                         ns
============================== ============================= ===============

The only file name in either SDC is in the header comment that names the
typical Liberty of the session that wrote it. 798 port delays carry a
``-reference_pin`` on a register clock pin inside the block, so the SDC
applies to the flat netlist only. The worst slacks lie below sign-off's
+0.694 and +0.119 ns for the reason given in *Run record: worst paths and
clock slew of scd*: the flow reads a later revision of the cell Liberty.

2.6 Netlist
-----------

The hand-off netlist (143,472 instances, the final netlist of the flow
byte for byte) was proven equal to the RTL at ``STAT_COUNT`` 17 in 12 s,
with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. The
equivalence script needed no change for a routed netlist: fill, tap and
diode cells drop out of the comparison.

::

  readback_netlist: PASS, the netlist equals the RTL with scan held off

3. Failing inputs
=================

``make handoff-check-bad`` links the views into a folder for each case,
breaks one of them, runs the check on it and requires the line given in
the table below.

========================================= ==========================================================================
Broken view                               Required line, as reported
========================================= ==========================================================================
LEF, obstruction on TopMetal2             ``FAIL obstruction on TopMetal2, which is left to the chip``
(100 100 110 110)
Slow Liberty, setup arc of vid_in_valid   ``FAIL vid_in_valid: setup slack differs by -100.0 ps``
to clk 0.1 ns later (both tables)
func SDC, one ``set_input_delay`` on      ``FAIL matches nothing: get_ports vid_in_vaild``
``vid_in_vaild``
Netlist, instance ``_18925_`` turned      ``equivalence exit   1``, closing on
from nand2 into nor2                      ``readback_netlist: FAIL, the equivalence run ended with exit 1``
========================================= ==========================================================================

The broken SDC also fails on the tool's warning for that name and on
``check_setup``, which then finds ``vid_in_valid`` without an input delay.
By hand, an SDC with a ``source`` line appended failed as a command outside
SDC and as a file reference. The antenna step stops on a table without a
row for ``vid_out_valid``, on an output without driver diffusion and on a
gate area that disagrees with the layout tool's (0.5 against 0.1807 um2).

4. What the flow needs
======================

The views are written by the flow, so each disagreement is mended there.

* Side pin pitch: the flow's 9.60 um is not a multiple of the 0.42 um
  Metal3 track pitch. A side pitch of 9.66 um (23 tracks) gives an even
  pitch, and the LEF check then passes.
* Corner parasitics: the Liberty models and the SPEF files must be made on
  the parasitics that sign-off judges. Either the model session reads the
  sign-off command's SPEF of its corner before ``write_timing_model`` and
  hands that file on, or the flow's extraction gets the same cut
  resistances and the capacitance scale of each corner. Then
  ``handoff-check-parasitics`` can join ``handoff-check``.
* Reset pins: the model times ``rst_n`` and ``presetn`` against the clock
  pin, which hides the block's latency-free bound. The integration notes
  should ask the chip to bound both resets from the block pin with a
  maximum delay of 8.695 ns, as the block's SDC does.
* Shift mode: the models are written in mode func only, where
  ``scan_out[8:0]`` have no arcs. Scan timing at the chip top needs a
  shift-mode model for each corner.
* Port budgets at the top: the SDC's delays count from registers inside
  the block. A chip that uses the model needs them from the block's clock
  pins, with the mean register arrival of each clock and corner added.
  The flow can write that figure, or a boundary SDC, beside the models.

5. Not checked
==============

The TopMetal1 obstruction covers the supply straps. Whether the chip's grid
tool places its TopVia2 on pins under an obstruction of the same layer was
not tried. The layout side of the antenna step (a connected input without a
gate area) was not provoked, only the LEF side. Setup and hold were compared
per port as the worst over all the port's paths, not arc by arc, and in mode
func only. The GDS view is the flow's merged GDS that sign-off's DRC and
LVS read, and it was not read back here.
