.. ============================================================================
.. worst_paths.rst : worst timing paths and clock slew of the routed block
.. ============================================================================

=====================================================
Run record: worst paths and clock slew of scd
=====================================================

1. Run
======

``make worst-paths`` times the final layout in mode func on the parasitics
of the full sign-off run, one corner a session. It lists the ten worst setup
endpoints of clk and of pclk and the worst path out of an SRAM at the slow
corner, the five worst hold endpoints of all clocks at the fast corner, and
the worst clock slew at the slow and the typical corner. The report is
``build/flow/reports/worst_paths.txt``, and each session's log holds the full
report of the first path of each table (``worst_paths_slow.log`` and the
others, in the same folder). ``WORST_SPEF_DIR`` names the folder of the SPEF
files, by default that of ``make signoff``.

The run below was made on the routed layout of commit c1a783e, snapshot,
with the technology list of the same build and the sign-off command's SPEF
files of that layout. The snapshot's stages are kept from being rebuilt by
``-o``:

::

  make -f Makefile -f mk/reports.mk worst-paths \
      TECH_DIR=/var/cache/scd/snap0/tech FLOW_DIR=/var/cache/scd/snap0/flow \
      WORST_SPEF_DIR=/var/cache/scd/snap0/parasitics \
      -o /var/cache/scd/snap0/flow/final.odb -o /var/cache/scd/snap0/tech/libraries.tcl

The layout tool reads the kit's standard-cell Liberty (revision 0.1.4) and
the SRAM Liberty of each corner. The SPEF files carry the sign-off command's
capacitance scale in their header, 1.12 at slow, 1 at typical and 0.88 at
fast.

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

3. Results on the snapshot
==========================

The three sessions took 2.9 s together, about 1 s each, with four threads
and at most 281 MB.

3.1 Setup
---------

The table below gives the ten worst endpoints of clk at the slow corner.
Nine of them start at the same register of E7.

==== ================================== ================================ ===== ============ ===== ===== ===== ===== ===== ====== =======
Rank Startpoint                         Endpoint                         Slack Unit         Limit Cells Cell  Wire  Data  Length Longest
                                                                         (ns)                           (ns)  (ns)  (ns)  (um)   (um)
==== ================================== ================================ ===== ============ ===== ===== ===== ===== ===== ====== =======
1    u_map.e7_norm[2]$_DFF_P_/CLK       u_comb.e8_sorted[1][6]$_DFF_P_/D 0.406 u_map>u_comb depth 33    7.593 0.086 7.679 770    354
2    u_map.e7_norm[2]$_DFF_P_/CLK       u_comb.e8_sorted[2][0]$_DFF_P_/D 0.474 u_map>u_comb depth 33    7.471 0.085 7.557 694    354
3    u_map.e5_reciprocal[2]$_DFF_P_/CLK u_map.e6_product[25]$_DFF_P_/D   0.486 u_map        depth 33    7.409 0.023 7.432 475    52
4    u_map.e7_norm[2]$_DFF_P_/CLK       u_comb.e8_sorted[1][1]$_DFF_P_/D 0.503 u_map>u_comb depth 33    7.470 0.085 7.555 696    354
5    u_map.e7_norm[2]$_DFF_P_/CLK       u_comb.e8_sorted[1][4]$_DFF_P_/D 0.503 u_map>u_comb depth 33    7.494 0.086 7.580 736    354
6    u_map.e7_norm[2]$_DFF_P_/CLK       u_comb.e8_sorted[1][2]$_DFF_P_/D 0.505 u_map>u_comb depth 33    7.453 0.085 7.538 729    354
7    u_map.e7_norm[2]$_DFF_P_/CLK       u_comb.e8_sorted[1][5]$_DFF_P_/D 0.511 u_map>u_comb depth 33    7.459 0.085 7.544 699    354
8    u_map.e7_norm[2]$_DFF_P_/CLK       u_comb.e8_sorted[2][3]$_DFF_P_/D 0.542 u_map>u_comb depth 33    7.436 0.085 7.521 713    354
9    u_map.e7_norm[2]$_DFF_P_/CLK       u_comb.e8_sorted[2][4]$_DFF_P_/D 0.604 u_map>u_comb depth 32    7.363 0.085 7.448 715    354
10   u_map.e7_norm[2]$_DFF_P_/CLK       u_comb.e8_sorted[1][3]$_DFF_P_/D 0.616 u_map>u_comb depth 31    7.316 0.086 7.401 791    354
==== ================================== ================================ ===== ============ ===== ===== ===== ===== ===== ====== =======

The table below gives the ten worst endpoints of pclk. All are APB reads
from the port ``apb_paddr[7]`` to the read data register of u_apb.

==== ============ ================================ ===== ========== ===== ===== ===== ===== ===== ====== =======
Rank Startpoint   Endpoint                         Slack Unit       Limit Cells Cell  Wire  Data  Length Longest
                                                   (ns)                         (ns)  (ns)  (ns)  (um)   (um)
==== ============ ================================ ===== ========== ===== ===== ===== ===== ===== ====== =======
1    apb_paddr[7] u_apb.apb_prdata[0]$_DFF_PP0_/D  1.173 port>u_apb wire  16    8.259 0.308 8.567 3,383  910
2    apb_paddr[7] u_apb.apb_prdata[8]$_DFF_PP0_/D  2.029 port>u_apb wire  13    7.567 0.169 7.736 2,719  850
3    apb_paddr[7] u_apb.apb_prdata[12]$_DFF_PP0_/D 2.083 port>u_apb wire  13    7.475 0.243 7.719 3,258  850
4    apb_paddr[7] u_apb.apb_prdata[10]$_DFF_PP0_/D 2.115 port>u_apb wire  15    7.413 0.227 7.639 3,651  850
5    apb_paddr[7] u_apb.apb_prdata[9]$_DFF_PP0_/D  2.161 port>u_apb wire  15    7.370 0.236 7.606 3,581  850
6    apb_paddr[7] u_apb.apb_prdata[15]$_DFF_PP0_/D 2.170 port>u_apb wire  15    7.333 0.266 7.599 3,643  850
7    apb_paddr[7] u_apb.apb_prdata[14]$_DFF_PP0_/D 2.217 port>u_apb wire  15    7.313 0.255 7.568 3,554  850
8    apb_paddr[7] u_apb.apb_prdata[11]$_DFF_PP0_/D 2.254 port>u_apb wire  15    7.305 0.217 7.522 3,566  850
9    apb_paddr[7] u_apb.apb_prdata[3]$_DFF_PP0_/D  2.274 port>u_apb wire  13    7.307 0.262 7.569 3,260  850
10   apb_paddr[7] u_apb.apb_prdata[13]$_DFF_PP0_/D 2.282 port>u_apb wire  15    7.275 0.246 7.521 3,569  850
==== ============ ================================ ===== ========== ===== ===== ===== ===== ===== ====== =======

The worst path out of an SRAM, given below, is the combiner's read of port A,
E2 to E3. Its SRAM clock arrives at 1.558 ns and the capturing register's at
2.026 ns.

==== ======================= ==================================== ===== ================ ===== ===== ===== ===== ===== ====== =======
Rank Startpoint              Endpoint                             Slack Unit             Limit Cells Cell  Wire  Data  Length Longest
                                                                  (ns)                               (ns)  (ns)  (ns)  (um)   (um)
==== ======================= ==================================== ===== ================ ===== ===== ===== ===== ===== ====== =======
1    u_comb_b0.u_macro/A_CLK u_comb.u_chan.read_word[7]$_DFF_P_/D 1.127 u_comb_b0>u_comb sram  4     7.404 0.005 7.409 233    149
==== ======================= ==================================== ===== ================ ===== ===== ===== ===== ===== ====== =======

3.2 Hold
--------

The table below gives the five worst hold endpoints at the fast corner.

==== ============================================ ============================================= ===== ============= ===== ===== ===== ===== ===== ====== =======
Rank Startpoint                                   Endpoint                                      Slack Unit          Limit Cells Cell  Wire  Data  Length Longest
                                                                                                (ns)                            (ns)  (ns)  (ns)  (um)   (um)
==== ============================================ ============================================= ===== ============= ===== ===== ===== ===== ===== ====== =======
1    u_apb.stg_stat_rank[60]$_DFF_P_/CLK          u_integ.act_rank[46]$_DFF_PP0_/SCD            0.107 u_apb>u_integ depth 1     0.150 0.001 0.151 71     71
2    scan_in[1]                                   u_map.e6_updated_mean[14]$_DFF_P_/SCD         0.107 port>u_map    wire  2     0.170 0.013 0.182 729    707
3    u_apb.clk_in_reset$_DFF_PP1_/CLK             u_apb.frame_error_snapshot[5]$_DFF_PP0_/SCD   0.109 u_apb         depth 1     0.132 0.000 0.132 4      4
4    u_apb.stg_stat_rank[21]$_DFF_P_/CLK          u_integ.act_rank[21]$_DFF_PP0_/D              0.110 u_apb>u_integ depth 1     0.140 0.001 0.141 22     22
5    u_integ.u_hist_out.out_data[5]$_DFF_PP0_/CLK u_integ.u_hist_out.spare_data[17]$_DFF_P_/SCD 0.110 u_integ       depth 1     0.139 0.001 0.140 20     20
==== ============================================ ============================================= ===== ============= ===== ===== ===== ===== ===== ====== =======

Four of the five end on a scan data pin (SCD), which carries data only in
mode shift, but the cells' hold check on that pin holds in every mode. All
five are one or two cells long, so their slack is set by the clock arrivals
and the hold times more than by the path, and the limit column says little
here.

3.3 Clock slew
--------------

The table below gives the worst clock slew of each clock at the slow and the
typical corner, on the whole tree and at the register clock pins alone.

====== ======= ======== ======================== ============ ==================================================
Clock  Corner  Tree     Tree pin                 Registers    Register pin
               (ps)                              (ps)
====== ======= ======== ======================== ============ ==================================================
clk    slow    199      clkbuf_leaf_0__00804_/A  109          u_apb.stg_stat_rank[24]$_DFF_P_/CLK
pclk   slow    191      clkbuf_leaf_0__00757_/A  104          u_apb.u_clk_reset_sync.first_stage$_DFF_PP0_/CLK
clk    typical 128      clkbuf_leaf_0__00804_/A  71           u_apb.stg_weight[0]$_DFF_P_/CLK
pclk   typical 136      clkbuf_leaf_0__00757_/A  67           u_apb.u_clk_reset_sync.q$_DFF_PP0_/CLK
====== ======= ======== ======================== ============ ==================================================

The clk tree has 6,767 pins, of which 4,697 are register clock pins, and the
pclk tree 734 with 411. At the typical corner the worst register pin reads
71 ps against the 68 ps of sign-off's figure in *Run record: routed block and
full sign-off of scd*, section 2, and both are under the limit of 150 ps,
which applies to the register pins only. The worst slew of the tree lies on
the inputs of the leaf buffers behind two clock gates, that of the write
registers of u_map.u_chan_c0 (clk) and that of one statistic's registers in
u_apb (pclk). Looked up in the same layout, each gate's first buf_8 drives
four to six leaf buffers over about 0.15 pF of wire.

3.4 What limits the worst paths
-------------------------------

The worst clk paths are limited by depth. They run from the normalized value
``n`` of E7 in the south spine to the byte insert and four-value sort of E8 in
the combiner, 31 to 33 cells in 7.4 to 7.7 ns. Net delays are about 1% of
the path, but the launching register drives 0.163 pF, with one load 354 um
away, and takes 1.05 ns from clock to output:

::

   0.1626    1.0264    1.0506    3.2606 ^ u_map.e7_norm[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)

The third path, the product ``p`` of E6, is 33 cells with no net longer
than 52 um. The SRAM read has more slack than either, so the read cycle is
not the tightest path of this layout, as it was planned to be in
*Sea-Clutter Decorrelator: Specification*, section 8.1.

The worst pclk paths are limited by wire. The address decode of an APB read
reaches registers across the block and comes back to the read data register,
3.4 mm of driver-to-load distance in all. Looked up in the same layout, the
path climbs from the south edge into the north band and back, with a buffer
at each end of the east corridor beside the combiner pair. Five small cells
drive 0.06 to 0.21 pF each and take 4.8 ns of the 8.6 ns, for example:

::

   0.2091    1.3238    1.1877   15.7134 ^ rebuffer3475/X (sg13g2_buf_1)
   0.1836    1.1616    0.9794   17.6253 ^ rebuffer3718/X (sg13g2_buf_1)

The pclk paths keep more than 1.1 ns of their 20 ns period after the input
budget of 9.0 ns, so they need no change now. Larger drivers on these nets
would be the first remedy if the budget tightened.

3.5 Against the sign-off figures
--------------------------------

The worst setup slack of clk here, +0.406 ns, is on the same path as
sign-off's +0.694 ns, and the worst hold slack, +0.107 ns, lies below
sign-off's +0.119 ns. The difference comes from the standard-cell Liberty.
The sign-off command reads the stock flow's copy, revision 0.1.3, where the
layout and this report read the kit's, revision 0.1.4. The snapshot's DEF,
SPEF and mode func constraints were timed once more in OpenROAD 26Q2 with
each revision, outside the make rule, which gave the figures in the table
below.

================================== ============== ============== ===============
Figure                             Revision 0.1.3 Revision 0.1.4 This report
                                   (OpenROAD)     (OpenROAD)     (0.1.4)
================================== ============== ============== ===============
Setup WNS, slow                    +0.6939 ns     +0.4054 ns     +0.406 ns
Hold WNS, slow                     +0.3256 ns     +0.2941 ns     n/a
Hold WNS, fast                     +0.1194 ns     +0.0976 ns     +0.107 ns
Register clock slew, typical       68.3 ps        71.1 ps        71 ps
================================== ============== ============== ===============

Revision 0.1.3 gives sign-off's figures exactly, so the layout is the one
that sign-off judged. On the kit's own Liberty the block keeps +0.41 ns of
setup and about +0.1 ns of hold. The worst hold endpoint in OpenROAD is the
second row of the hold table, 0.01 ns lower than here, because the input
delay's reference arrival reads 0.839 ns there and 0.849 ns in the layout
tool. Which revision the sign-off should read is open.

4. Failing inputs
=================

The rule was run twice on bad parasitics, and both runs failed as below. The
first names a folder without SPEF files, the second a copy in which the slow
corner's SPEF holds only its first 1,000 nets.

::

  Error: worst_paths.tcl, 25 worst_paths: no parasitics file /var/cache/scd/snap0/no-parasitics/slow_1p08V_125C.spef
  make: *** [mk/reports.mk:18: worst-paths] Error 1

  [WARNING STA-3366] 31754 nets have no parasitics. See report_parasitic_annotation -report_unannotated.
  Error: worst_paths.tcl, 40 worst_paths: /tmp/wp/partdir/slow_1p08V_125C.spef gave warnings
  make: *** [mk/reports.mk:18: worst-paths] Error 1

A failed run leaves no report behind. A SPEF cut off in the middle of a net
stops the session in the reader. The stops for a short table, a report that
disagrees with its path and a figure that is no number were not provoked,
since no real input was found that gives them.

5. Not checked
==============

Mode shift was not reported, nor setup at the fast and typical corners or
hold at the slow corner. The distances are straight from driver to load and
leave the routed detours out. The limit rule's thresholds of 10% and 500 um
were chosen, not derived from a model of the drivers.
