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
corner, the five worst hold endpoints of all clocks and the hold of each
SRAM's read registers at the fast corner, and the worst clock slew at the
slow and the typical corner. ``make endpoint-classes`` classes every setup
endpoint of clk at the slow corner by stage of the pipeline, counts those
below zero and within 0.3 ns of it, and gives the worst read of each SRAM
with its clock lead and its worst write-port setup, and the ready and valid
port paths that run through the intake's interlock and into the skid
buffers' clock gates. ``GRADE`` selects the grade's constraints.

The runs below were made on the release 2.0 layout with the SPEF files of
the sign-off command's run of that layout, at both grades:

::

  make worst-paths WORST_SPEF_DIR=build/signoff-130/parasitics GRADE=130
  make worst-paths WORST_SPEF_DIR=build/signoff-130/parasitics GRADE=115
  make endpoint-classes WORST_SPEF_DIR=build/signoff-130/parasitics GRADE=130
  make endpoint-classes WORST_SPEF_DIR=build/signoff-130/parasitics GRADE=115

The layout tool reads the kit's standard-cell Liberty (revision 0.1.4) and
the SRAM Liberty of each corner, the same files as the sign-off command, and
each session took a few seconds with four threads. The parasitics do not
depend on the grade, so both grades read the same SPEF files. A record of
the same report on the layout of commit 6af2e73 is in the history of this
file.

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

3. Results at 130 MHz
=====================

3.1 Classes
-----------

Every setup endpoint of clk falls in exactly one class. The table gives the
worst of each at the slow corner, split into cell and wire delay. No
endpoint is below zero and none lies within 0.3 ns of it.

=============================== ========= ======== ================================= ===== ===== =====
Class                           Endpoints Worst    End                               Cells Cell  Wire
                                          (ns)                                             (ns)  (ns)
=============================== ========= ======== ================================= ===== ===== =====
E2 to E3 macro read             312       +0.512   u_map.u_chan_c1.read_word[6]      3     7.098 0.001
E4 to E7 spine                  453       +0.733   u_map.e6_updated_dev[15]          33    6.201 0.015
E8 to E10 sort and write        1,096     +0.703   u_comb.e8_sorted[2][1]            31    6.128 0.073
E11 to E17 rank, select, sum    2,279     +0.870   u_integ.e13_stat[4]               14    5.810 0.122
port paths                      481       +0.550   u_integ.u_hist_out.u_head_gate    4     0.865 0.014
clock-gate enables, advance     251       +1.265   u_map_c1_b0 A_MEN                 16    4.574 0.240
crossings, reset bypass         1,113     +1.745   u_integ.u_vid_out.head_valid      25    5.016 0.077
                                                   RESET_B
E0 to E1 intake                 135       +1.533   u_intake.hist_open                18    5.037 0.203
configuration, counters         203       +0.906   u_apb.sweep_count[31]             24    5.939 0.032
scan pins                       4,697     +1.246   u_map.u_chan_c0.read_word[0] SCD  2     1.263 0.068
=============================== ========= ======== ================================= ===== ===== =====

3.2 Ten worst endpoints
-----------------------

The ten worst endpoints of clk are all reads of the c1 pair, E2 to E3. Each
is three cells after the SRAM's clock pin (the access, the DOUT buffer and
the bank multiplexer) with at most 1 ps of wire.

==== ===================================== ======== ===== ===== =====
Rank Endpoint                              Slack    Cells Cell  Wire
                                           (ns)           (ns)  (ns)
==== ===================================== ======== ===== ===== =====
1    u_map.u_chan_c1.read_word[6] (b0)     +0.512   3     7.098 0.001
2    u_map.u_chan_c1.read_word[16] (b0)    +0.516   3     7.094 0.001
3    u_map.u_chan_c1.read_word[17] (b0)    +0.517   3     7.093 0.001
4    u_map.u_chan_c1.read_word[7] (b1)     +0.518   3     7.091 0.001
5    u_map.u_chan_c1.read_word[19] (b0)    +0.518   3     7.091 0.001
6    u_map.u_chan_c1.read_word[21] (b0)    +0.518   3     7.091 0.001
7    u_map.u_chan_c1.read_word[2] (b0)     +0.521   3     7.091 0.001
8    u_map.u_chan_c1.read_word[5] (b0)     +0.521   3     7.090 0.000
9    u_map.u_chan_c1.read_word[1] (b0)     +0.523   3     7.089 0.001
10   u_map.u_chan_c1.read_word[18] (b0)    +0.523   3     7.087 0.001
==== ===================================== ======== ===== ===== =====

3.3 Reads
---------

The worst read of each SRAM is given below with how far its clock pin leads
its read registers, as the setup check takes the arrivals (the
capture's early arrival less the launch's late one) and late against late,
the measure that the tree stage holds at 0.70 ns or more. The write port's
worst setup and the hold of the read registers at the fast corner are the
two checks that a longer lead moves the wrong way.

============= ======== ====== ========= =========== ========== ==========
SRAM          Read     Lead   Least     Port B      Port B at  Read hold,
              (ns)     (ns)   lead,     setup (ns)             fast (ns)
                              late (ns)
============= ======== ====== ========= =========== ========== ==========
u_comb_b0     +0.531   0.599  0.849     +1.575      B_MEN      +1.928
u_comb_b1     +0.531   0.594  0.848     +1.285      B_MEN      +1.928
u_map_c0_b0   +0.536   0.580  0.824     +1.750      B_MEN      +1.917
u_map_c0_b1   +0.532   0.578  0.822     +1.910      B_MEN      +1.917
u_map_c1_b0   +0.512   0.518  0.759     +1.750      B_MEN      +1.942
u_map_c1_b1   +0.515   0.518  0.758     +1.818      B_MEN      +1.941
u_map_c2_b0   +0.663   0.687  0.939     +1.595      B_MEN      +1.887
u_map_c2_b1   +0.671   0.689  0.941     +1.336      B_MEN      +1.888
u_map_c3_b0   +0.629   0.653  0.910     +2.150      B_DIN[21]  +1.899
u_map_c3_b1   +0.635   0.650  0.909     +2.151      B_DIN[21]  +1.900
============= ======== ====== ========= =========== ========== ==========

3.4 Port paths
--------------

The port paths through the intake's interlock and into the skid buffers'
clock gates are given below. For an input the row is its worst path, which
for each of the three ends at a clock gate's enable.

================ ===== ======== ===================================== ===== ===== =====
Port             Dir   Slack    End                                   Cells Cell  Wire
                       (ns)                                                 (ns)  (ns)
================ ===== ======== ===================================== ===== ===== =====
vid_in_ready     out   +0.563   port (from u_intake.next_cell[3])     17    2.527 0.093
hist_out_ready   in    +0.550   u_integ.u_hist_out.u_head_gate GATE   4     0.865 0.014
vid_out_ready    in    +0.757   u_integ.u_vid_out.u_head_gate GATE    5     1.102 0.012
hist_in_valid    in    +0.602   u_integ.u_hist_in.u_head_gate GATE    3     0.901 0.017
================ ===== ======== ===================================== ===== ===== =====

3.5 pclk, hold and clock slew
-----------------------------

The worst pclk endpoints are APB reads from ``apb_paddr[9]`` to the read
data register, limited by wire, at +4.039 ns and above. The five worst hold
endpoints at the fast corner are scan data inputs (SCD) at +0.052 to
+0.055 ns, timed in mode func with ``scan_en`` held at 0. The hold of the
read registers from their SRAM's clock is +1.887 ns or more. The worst clock
slew at a register clock pin is 106 ps at the slow corner and 69 ps at the
typical one (clk), under the limit of 150 ps at typical, and the worst on
the whole tree is 251 ps at the slow corner, on the input of a tree buffer.

4. Results at 115 MHz
=====================

At 115 MHz every path of the tables above is the same, with the same cell
and wire delays and leads, and every setup slack is 1.003 ns larger: the
reads +1.515 ns, the spine +1.736 ns, the port paths +1.553 ns and above.
Hold and slew do not depend on the period.

5. What limits the paths
========================

At 130 MHz the reads are the tightest class, as planned. Their slack follows
how far their SRAM's clock leads the read registers, and the c1 pair,
whose lead is the smallest, holds the ten worst endpoints. The logic
stages are limited by depth: the spine's deviation update takes 33 cells
and 6.2 ns with 15 ps of wire. The wire is at most 0.24 ns of any class's
worst path, at a clock-gate enable of the SRAMs' port A.

6. Failing inputs
=================

``make endpoint-classes-bad`` runs the classes without the intake's rule
and stops on the 135 endpoints left unclassed. A folder without SPEF files
stops the report before any table:

::

  Error: worst_paths.tcl, 52 worst_paths: no parasitics file '/tmp/no-such-dir/slow_1p08V_125C.spef'

7. Not checked
==============

Mode shift was not reported, nor setup at the fast and typical corners or
hold at the slow corner. The classes follow the instance names of the
pipeline registers, so a renamed register would fall to the rule of its
unit, or stop the report. The distances are straight from driver to load
and leave the routed detours out.
