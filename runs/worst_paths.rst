.. ============================================================================
.. worst_paths.rst : worst timing paths and clock slew of the routed block
.. ============================================================================

=====================================================
Run record: worst paths and clock slew of scd
=====================================================

1. Run
======

``make worst-paths`` times the routed block in mode func on the parasitics
of a full sign-off run, one corner a session. It lists the ten worst setup
endpoints of clk and of pclk and the worst path out of an SRAM at the slow
corner, the five worst hold endpoints of all clocks at the fast corner, and
the worst clock slew at the slow and the typical corner. The report is
``reports/worst_paths.txt`` in the flow folder. Each session's log beside it
(``worst_paths_slow.log`` and the others) holds the full report of the first
path of each table. ``WORST_SPEF_DIR`` names the folder of the SPEF files,
by default that of ``make signoff``.

The run below was made on the final layout, flow of commit 6af2e73 (die
2,376.00 x 1,583.82 um), with the SPEF files of the sign-off command's full
run on that layout, run so-c2. The layout's stages are kept from being
rebuilt by ``-o``:

::

  make worst-paths FLOW_DIR=build/c2/flow WORST_SPEF_DIR=build/so-c2/parasitics \
      -o build/c2/flow/final.odb -o build/tech/libraries.tcl

The layout tool reads the kit's standard-cell Liberty (revision 0.1.4) and
the SRAM Liberty of each corner, the same files as the sign-off command.
The SPEF files carry the sign-off command's capacitance scale in their
header, 1.12 at slow, 1 at typical and 0.88 at fast. The three sessions
took 1 s each with four threads, in at most 276 MB.

2. Method
=========

Each path of a table is reported again to its endpoint, and the report must
name the same pins and give the same arrival and slack as the path, within
1 ps, or the session stops. The columns below are taken from that report.

=============== ================================================================
Column          Content
=============== ================================================================
startpoint      launching clock pin, or input port
unit            unit of the startpoint, and of the endpoint after ``>`` where
                it differs, from the instance names: u_intake, u_map,
                u_map.u_chan_cN, u_comb, u_integ, u_apb, a macro u_map_cN_bM
                or u_comb_bM, or port
cells           cells on the path, the launching register or SRAM included
cell            sum of the cell delays, clock to output included
wire            sum of the net delays, the increments on input pins
data            data path delay, from the launch to the endpoint
length          sum of the driver-to-load distances of the path's nets, in x
                plus y
longest         the largest of these distances
=============== ================================================================

What limits a path is decided by the following rule, in this order:

1. sram, when the path starts at the clock pin of an SRAM;
2. wire, when the net delays reach 10% of the data path delay, or when one
   net runs 500 um or more from driver to load, which is about 0.1 pF at the
   slow corner and costs a small driver about half a nanosecond;
3. depth otherwise, with the cell count as its measure.

Clock slew is the worst transition on every pin from the clock port to the
sinks, tree buffers, clock gates and SRAM clock pins included. The worst at
the register clock pins alone is given beside it, since the sign-off figure
counts only those.

The session stops when its SPEF file is missing, when the first timing
update warns of nets without parasitics, when a table has fewer paths than
it lists, when an endpoint appears twice, and when a number of the report
does not read as one.

3. Results on the final layout
==============================

3.1 Setup
---------

The table below gives the ten worst endpoints of clk at the slow corner.
Nine are register paths inside the map engine (u_map), from E5 to E6 and
from E6 to E7, and one ends at the video input's ready output.

==== ===================================== ================================== ===== ============= ===== ===== ===== ===== ===== ====== =======
Rank Startpoint                            Endpoint                           Slack Unit          Limit Cells Cell  Wire  Data  Length Longest
                                                                              (ns)                            (ns)  (ns)  (ns)  (um)   (um)
==== ===================================== ================================== ===== ============= ===== ===== ===== ===== ===== ====== =======
1    u_map.e5_reciprocal[2]$_DFF_P_/CLK    u_map.e6_product[25]$_DFF_P_/D     0.891 u_map         depth 34    7.035 0.017 7.053 287    28
2    u_map.e5_deviation[1]$_DFF_P_/CLK     u_map.e6_updated_dev[15]$_DFF_P_/D 0.922 u_map         depth 38    6.993 0.015 7.008 280    20
3    u_intake.next_cell[5]$_DFFE_PP0P_/CLK vid_in_ready                       0.941 u_intake>port wire  13    3.266 0.081 3.347 1,912  1,180
4    u_map.e5_reciprocal[2]$_DFF_P_/CLK    u_map.e6_product[24]$_DFF_P_/D     1.005 u_map         depth 33    6.924 0.017 6.942 294    28
5    u_map.e5_deviation[1]$_DFF_P_/CLK     u_map.e6_updated_dev[14]$_DFF_P_/D 1.033 u_map         depth 37    6.881 0.015 6.897 283    20
6    u_map.e6_exponent[2]$_DFF_P_/CLK      u_map.e7_norm[5]$_DFF_P_/D         1.126 u_map         depth 32    6.684 0.021 6.705 382    78
7    u_map.e6_exponent[2]$_DFF_P_/CLK      u_map.e7_norm[3]$_DFF_P_/D         1.152 u_map         depth 32    6.660 0.020 6.681 340    31
8    u_map.e6_exponent[2]$_DFF_P_/CLK      u_map.e7_norm[2]$_DFF_P_/D         1.155 u_map         depth 32    6.663 0.021 6.684 344    39
9    u_map.e6_exponent[2]$_DFF_P_/CLK      u_map.e7_norm[1]$_DFF_P_/D         1.155 u_map         depth 33    6.649 0.021 6.670 322    26
10   u_map.e6_exponent[2]$_DFF_P_/CLK      u_map.e7_norm[0]$_DFF_P_/D         1.156 u_map         depth 32    6.657 0.021 6.677 327    26
==== ===================================== ================================== ===== ============= ===== ===== ===== ===== ===== ====== =======

The table below gives the ten worst endpoints of pclk. All are APB reads
from the port ``apb_paddr[5]`` to the read data register of u_apb.

==== ============ ================================ ===== ========== ===== ===== ===== ===== ===== ====== =======
Rank Startpoint   Endpoint                         Slack Unit       Limit Cells Cell  Wire  Data  Length Longest
                                                   (ns)                         (ns)  (ns)  (ns)  (um)   (um)
==== ============ ================================ ===== ========== ===== ===== ===== ===== ===== ====== =======
1    apb_paddr[5] u_apb.apb_prdata[0]$_DFF_PP0_/D  2.051 port>u_apb wire  16    7.270 0.366 7.636 4,815  1,060
2    apb_paddr[5] u_apb.apb_prdata[15]$_DFF_PP0_/D 2.252 port>u_apb wire  15    7.141 0.319 7.459 4,902  1,060
3    apb_paddr[5] u_apb.apb_prdata[4]$_DFF_PP0_/D  2.620 port>u_apb wire  15    6.874 0.301 7.175 5,098  1,060
4    apb_paddr[5] u_apb.apb_prdata[3]$_DFF_PP0_/D  2.739 port>u_apb wire  15    6.738 0.325 7.063 5,224  1,060
5    apb_paddr[5] u_apb.apb_prdata[2]$_DFF_PP0_/D  2.854 port>u_apb wire  15    6.646 0.304 6.951 5,220  1,060
6    apb_paddr[5] u_apb.apb_prdata[12]$_DFF_PP0_/D 3.107 port>u_apb wire  14    6.350 0.321 6.671 4,607  1,060
7    apb_paddr[5] u_apb.apb_prdata[10]$_DFF_PP0_/D 3.283 port>u_apb wire  15    6.280 0.243 6.523 4,107  1,060
8    apb_paddr[5] u_apb.apb_prdata[14]$_DFF_PP0_/D 3.290 port>u_apb wire  15    6.238 0.308 6.547 4,803  1,060
9    apb_paddr[5] u_apb.apb_prdata[8]$_DFF_PP0_/D  3.404 port>u_apb wire  15    6.073 0.320 6.393 4,859  1,060
10   apb_paddr[5] u_apb.apb_prdata[11]$_DFF_PP0_/D 3.486 port>u_apb wire  16    6.016 0.323 6.339 4,878  1,060
==== ============ ================================ ===== ========== ===== ===== ===== ===== ===== ====== =======

The worst path out of an SRAM, given below, is the combiner's read of port A,
E2 to E3. Its SRAM clock arrives at 1.195 ns and the capturing register's at
1.689 ns, and the access itself takes 6.922 ns.

==== ======================= ===================================== ===== ================ ===== ===== ===== ===== ===== ====== =======
Rank Startpoint              Endpoint                              Slack Unit             Limit Cells Cell  Wire  Data  Length Longest
                                                                   (ns)                               (ns)  (ns)  (ns)  (um)   (um)
==== ======================= ===================================== ===== ================ ===== ===== ===== ===== ===== ====== =======
1    u_comb_b0.u_macro/A_CLK u_comb.u_chan.read_word[31]$_DFF_P_/D 1.273 u_comb_b0>u_comb sram  3     7.298 0.001 7.300 67     31
==== ======================= ===================================== ===== ================ ===== ===== ===== ===== ===== ====== =======

3.2 Hold
--------

The table below gives the five worst hold endpoints at the fast corner.

==== ================= =========================================== ===== ============ ===== ===== ===== ===== ===== ====== =======
Rank Startpoint        Endpoint                                    Slack Unit         Limit Cells Cell  Wire  Data  Length Longest
                                                                   (ns)                           (ns)  (ns)  (ns)  (um)   (um)
==== ================= =========================================== ===== ============ ===== ===== ===== ===== ===== ====== =======
1    hist_in_data[38]  u_integ.u_hist_in.spare_data[38]$_DFF_P_/D  0.073 port>u_integ depth 2     0.130 0.001 0.131 52     37
2    hist_in_data[88]  u_integ.u_hist_in.spare_data[88]$_DFF_P_/D  0.074 port>u_integ depth 2     0.132 0.001 0.133 55     37
3    hist_in_data[73]  u_integ.u_hist_in.spare_data[73]$_DFF_P_/D  0.074 port>u_integ depth 2     0.129 0.001 0.131 55     39
4    hist_in_data[71]  u_integ.u_hist_in.spare_data[71]$_DFF_P_/D  0.074 port>u_integ depth 2     0.129 0.001 0.130 60     39
5    hist_in_data[124] u_integ.u_hist_in.spare_data[124]$_DFF_P_/D 0.074 port>u_integ depth 2     0.133 0.001 0.134 73     53
==== ================= =========================================== ===== ============ ===== ===== ===== ===== ===== ====== =======

All five run from the history input port through its input buffer and one
hold delay cell (``sg13g2_dlygate4sd1_1``) to the spare word register of the
history input buffer. Their slack is set by the clock arrivals more than by
the path, so the limit column says little here. The port's minimum input
delay of 0 counts from the reference register of the port budgets, whose
clock arrives at 0.714 ns, while the capturing register sits behind the
spare word's clock gate and receives its clock at 0.823 ns.

3.3 Clock slew
--------------

The table below gives the worst clock slew of each clock at the slow and the
typical corner, on the whole tree and at the register clock pins alone.

====== ======= ======== ======================== ============ ================================================
Clock  Corner  Tree     Tree pin                 Registers    Register pin
               (ps)                              (ps)
====== ======= ======== ======================== ============ ================================================
clk    slow    194      clkbuf_leaf_0__00804_/A  106          u_integ.e11_payload[8]$_DFF_P_/CLK
pclk   slow    162      clkbuf_leaf_0__00757_/A  79           u_apb.u_copy_ack_sync.first_stage$_DFF_PP0_/CLK
clk    typical 136      clkbuf_leaf_2__00791_/A  70           u_integ.e11_payload[8]$_DFF_P_/CLK
pclk   typical 108      clkbuf_leaf_0__00757_/A  51           u_apb.u_copy_ack_sync.first_stage$_DFF_PP0_/CLK
====== ======= ======== ======================== ============ ================================================

The clk tree has 6,762 pins, of which 4,697 are register clock pins, and the
pclk tree 706 with 411. At the typical corner the worst register pin reads
70 ps against the 69.3 ps that sign-off reports at the same pin, both under
the limit of 150 ps, which applies to the register pins only. The worst slew
of each tree lies on the input of a leaf buffer behind a clock gate.

3.4 What limits the worst paths
-------------------------------

The worst clk paths are limited by depth. The product and the updated
deviation of E6 take 33 to 38 cells and 6.9 to 7.0 ns, with no net longer
than 28 um and 15 to 17 ps of net delay. The launching clock arrives at
1.853 ns and the capturing one at 1.655 ns, which costs about 0.1 ns after
the reconvergence credit of 0.092 ns. The E7 to E8 paths into the
combiner, which led the table on the layout of commit c1a783e, now keep
+1.20 ns. There the launching register drove its long net (0.163 pF)
itself, and here a repair buffer (``sg13g2_buf_2``) takes it (0.155 pF), so
the register's clock to output falls from 1.05 to 0.35 ns.

The third clk path, from the intake to the ready output ``vid_in_ready``, is
limited by wire. Its longest net runs 1,180 um, and the last three cells
with their nets take 0.94 ns of the 3.35 ns. Reported to the port in the
same set-up, the path shows for example:

::

   0.1398    0.3712    0.3962    4.8212 v rebuffer3743/X (sg13g2_buf_2)
   0.0117    0.0814    0.2575    5.1357 v output6639/X (sg13g2_buf_1)

The worst pclk paths are limited by wire. The address decode of an APB read
starts at the south edge, reaches registers across the block and comes back
to the read data register, 4.1 to 5.2 mm of driver-to-load distance in all.
Five small repair buffers and inverters drive 0.13 to 0.20 pF each and take
2.7 ns of the 7.6 ns, for example:

::

   0.1961    0.6284    0.7456   14.7848 ^ rebuffer3083/X (sg13g2_buf_2)
   0.2028    0.6480    0.5942   15.9322 ^ rebuffer3701/X (sg13g2_buf_2)

The pclk paths keep more than 2 ns of their 20 ns period after the input
budget of 9.0 ns, so they need no change. The SRAM read keeps +1.27 ns, so
the read cycle is not the tightest path of this layout, as it was planned
to be in *Sea-Clutter Decorrelator: Specification*, section 8.1.

3.5 Against the sign-off figures
--------------------------------

Sign-off run so-c2 reports a setup slack of +0.892 ns at the slow corner and
a hold slack of +0.073 ns at the fast corner. The setup figure is row 1 of
the clk table (+0.8911 ns here, +0.8916 ns there), and the register paths
agree. The port paths' budgets count from a register clock pin near the mean
clock arrival, chosen by timing when the constraints are read, so the
script reads the SPEF first, as sign-off does. Both then take the same
register, and the hold figure, row 1 of the hold table, is sign-off's
+0.073 ns. On the output ``vid_in_ready`` (row 3) sign-off reports
+1.127 ns. Its timer captures the output delay at the reference register's
late clock arrival (1.867 ns), where the layout tool takes the early arrival
(1.642 ns) and credits 0.040 ns of reconvergence pessimism, so this report
is 0.19 ns more pessimistic there.

The figures against those of the layout of commit c1a783e are given in the
table below.

================================== ================== ==================
Figure                             Layout of commit   Final layout
                                   c1a783e            (so-c2)
================================== ================== ==================
Worst setup, clk, this report      +0.406 ns          +0.891 ns
Worst setup, pclk, this report     +1.173 ns          +2.051 ns
Worst SRAM read, this report       +1.127 ns          +1.273 ns
Worst hold, fast, this report      +0.107 ns          +0.073 ns
Register clock slew, typical       71 ps              70 ps
Sign-off setup, slow               +0.694 ns          +0.892 ns
Sign-off hold, fast                +0.119 ns          +0.073 ns
Sign-off cell Liberty              revision 0.1.3     revision 0.1.4
================================== ================== ==================

On the layout of commit c1a783e this report read 0.29 ns less setup slack
than sign-off. The cause was the standard-cell Liberty. Sign-off read the
stock flow platform's copy, revision 0.1.3, while the flow and this report
read the kit's own, revision 0.1.4. OpenROAD on the same DEF and SPEF gave
sign-off's figures with the first and this report's with the second. That
finding moved sign-off to the kit's Liberty, as *Run record: closure of scd
on the frozen RTL*, section 2, states. The difference is resolved, and
sign-off run so-c2 reads revision 0.1.4. The verdict of that run is FAIL
on its record check alone, because the figures recorded for sign-off
(setup slack, wire length and excepted endpoints) are still those of the
layout of commit c1a783e.

4. Failing inputs
=================

The rule was run twice on bad parasitics of the final layout, with a flow
folder outside the build that links ``final.odb``, and both runs failed as
below. The first names a folder without SPEF files, the second a copy in
which the slow corner's SPEF holds only its first 1,000 nets.

::

  Error: worst_paths.tcl, 25 worst_paths: no parasitics file /tmp/wpbad/empty/slow_1p08V_125C.spef
  make: *** [mk/reports.mk:18: worst-paths] Error 1

  [WARNING STA-3366] 32097 nets have no parasitics. See report_parasitic_annotation -report_unannotated.
  Error: worst_paths.tcl, 40 worst_paths: /tmp/wpbad/part/slow_1p08V_125C.spef gave warnings
  make: *** [mk/reports.mk:18: worst-paths] Error 1

A failed run leaves no report behind. The stops for a short table, a report
that disagrees with its path and a figure that is no number were not
provoked, since no real input was found that gives them.

5. Not checked
==============

Mode shift was not reported, nor setup at the fast and typical corners or
hold at the slow corner. The rule itself was not changed to read the SPEF
before the constraints, so its port paths keep the differences of section
3.5. The distances are straight from driver to load and leave the routed
detours out. The limit rule's thresholds of 10% and 500 um were chosen, not
derived from a model of the drivers.
