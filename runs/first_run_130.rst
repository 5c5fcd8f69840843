.. ============================================================================
.. first_run_130.rst : first layout of scd at 130 MHz, before any fix
.. ============================================================================

=====================================================
Run record: first run of scd at 130 MHz (run F0)
=====================================================

1. Run
======

Run F0 is the release 1.4 flow (commit fd553fc) with clk's functional
period, the two crossing bounds and the reset bound set to 7.692 ns in the
flow constraints and nothing else changed. Synthesis, placement, the trees,
the repairs and global routing ran as in release 1.4, with four threads.
Commit 7137d09, whose constraints read the period from the grade file and
whose flow is otherwise 1.4's, builds the same layout again (section 5).

The endpoints were classed on the global-route database (``9_groute``), on
parasitics estimated from its global routes, under the flow constraints at
the slow corner:

::

  make endpoint-classes REPORT_STAGE=9_groute GRADE=130 \
      REPORT_FLOW_DIR=<F0>/flow WORST_DIR=<reports>

The same layout was then routed and timed by the sign-off command at both
grades (timing and power groups only), so that the record also gives the
figures that the fixes were judged against.

2. Classes at global route
==========================

Every setup endpoint of clk falls in exactly one class. The script stops on
an endpoint that no rule classes, and ``make endpoint-classes-bad`` shows it
stopping with the intake rule left out (135 endpoints unclassed). The intake,
the clk side of the APB slave and the scan pins are classes of their own,
beside the stages of the specification's pipeline. The table gives each
class at the slow corner.

=============================== ========= ======= ============= ========
Class                           Endpoints Below 0 0 to 0.3 ns   Worst
                                                                (ns)
=============================== ========= ======= ============= ========
E2 to E3 macro read             312       0       0             +0.393
E4 to E7 spine                  453       0       0             +0.625
E8 to E10 sort and write        1,095     0       0             +0.784
E11 to E17 rank, select, sum    2,279     0       0             +0.909
port paths                      481       0       0             +0.600
clock-gate enables, advance     250       0       0             +1.005
crossings, reset bypass         1,113     0       0             +1.506
E0 to E1 intake                 135       0       0             +1.681
configuration, counters         203       0       0             +0.744
scan pins and scan_en           9,450     0       0             +1.042
all                             15,771    0       0             +0.393
=============================== ========= ======= ============= ========

The worst path of each class is split into cell and wire delay below. The
wire is at most 0.31 ns of any class's worst path, so no class is limited
by its wires.

=============================== ============================== =================================== ===== ====== =====
Class                           Start                          End                                 Cells Cell   Wire
                                                                                                         (ns)   (ns)
=============================== ============================== =================================== ===== ====== =====
E2 to E3 macro read             u_comb_b1 A_CLK                u_comb.u_chan.read_word[20]         3     7.137  0.001
E4 to E7 spine                  u_map.e5_deviation[2]          u_map.e6_updated_dev[15]            34    6.277  0.027
E8 to E10 sort and write        u_map.e7_carrier[0]            u_comb.e8_sorted[2][2]              31    6.077  0.100
E11 to E17 rank, select, sum    u_integ.act_out_shift[3]       u_integ.u_vid_out.out_data[8]       28    5.775  0.155
port paths                      u_intake.next_cell[3]          vid_in_ready                        17    2.545  0.120
clock-gate enables, advance     u_integ.u_hist_in.head_valid   u_map_c2_b1 B_MEN                   14    4.934  0.212
crossings, reset bypass         u_clk_reset.second_stage       u_integ.u_hist_out.out_data[74]     22    5.339  0.163
                                                               RESET_B
E0 to E1 intake                 u_intake.state[0]              u_intake.hist_open                  17    4.802  0.292
configuration, counters         u_apb.sweep_step               u_apb.sweep_count[31]               24    5.984  0.052
scan pins and scan_en           scan_en                        u_integ.e16_payload[1] SCE          18    3.520  0.305
=============================== ============================== =================================== ===== ====== =====

3. Reads and port paths
=======================

The reads are the worst class. Each SRAM's worst read is listed with the
lead of its clock pin over the register that the path ends at, in two
measures: as the setup check takes the arrivals (the capture's early arrival
less the launch's late one), and late against late, the measure that the
tree stage balances to 0.70 ns on the mean of all registers.

============= ======== ================================ ======== =========
SRAM          Slack    Read register                    Lead     Lead late
              (ns)                                      (ns)     (ns)
============= ======== ================================ ======== =========
u_comb_b0     +0.411   u_comb.u_chan.read_word[20]      0.458    0.717
u_comb_b1     +0.393   u_comb.u_chan.read_word[20]      0.458    0.716
u_map_c0_b0   +0.408   u_map.u_chan_c0.read_word[31]    0.434    0.681
u_map_c0_b1   +0.399   u_map.u_chan_c0.read_word[31]    0.432    0.679
u_map_c1_b0   +0.393   u_map.u_chan_c1.read_word[19]    0.402    0.649
u_map_c1_b1   +0.397   u_map.u_chan_c1.read_word[6]     0.404    0.651
u_map_c2_b0   +0.494   u_map.u_chan_c2.read_word[10]    0.518    0.777
u_map_c2_b1   +0.498   u_map.u_chan_c2.read_word[2]     0.517    0.776
u_map_c3_b0   +0.490   u_map.u_chan_c3.read_word[10]    0.512    0.771
u_map_c3_b1   +0.495   u_map.u_chan_c3.read_word[3]     0.510    0.770
============= ======== ================================ ======== =========

The port paths listed at risk before the run (design review, R29) are given
below. An input's row is its worst path into a skid buffer's clock gate.

================ ===== ======== ===================================== ===== ====== =====
Port             Dir   Slack    End                                   Cells Cell   Wire
                       (ns)                                                 (ns)   (ns)
================ ===== ======== ===================================== ===== ====== =====
vid_in_ready     out   +0.600   port (from u_intake.next_cell[3])     17    2.545  0.120
hist_out_ready   in    +0.632   u_integ.u_hist_out.u_head_gate GATE   4     0.810  0.016
vid_out_ready    in    +0.848   u_integ.u_vid_out.u_head_gate GATE    5     1.014  0.013
hist_in_valid    in    +0.807   u_integ.u_hist_in.u_head_gate GATE    3     0.729  0.018
================ ===== ======== ===================================== ===== ====== =====

4. Diagnosis and what followed
==============================

No endpoint fails and none lies within 0.3 ns of zero at global route. The
estimates made for 130 MHz before any work (about -0.20 ns on the map
engine's E5 to E6 path, about +0.1 ns on vid_in_ready and about +0.2 ns on
the ready inputs) were release 1.4's slacks less the 1.003 ns of period.
Synthesis and the repairs build these paths for the period that they are
given, so at 130 MHz the same RTL meets it with cells of about the same
total area (603,390 um2 against 603,243 um2 at 115 MHz).

The fixes were considered in this order:

* Placement. No class is limited by wire (at most 0.31 ns of a worst
  path), so no grouping or region was added.
* Macro branch. The reads are the worst class, and every read path is
  three cells with at most 4 ps of wire, so a read's slack is set by its
  macro's clock lead. The tree stage balanced the branch to 0.70 ns on the
  mean of all registers, which left the c1 pair 0.649 ns (late against
  late) ahead of its own read registers and the c0 pair 0.68 ns. The branch
  is now balanced on each macro's lead over its own read registers (run T1
  of the release 2.0 record).
* RTL. No path asked for a change, so none was made.

5. Sign-off of the routed layout
================================

Run F0 was routed with the 1.4 flow and timed by the sign-off command at
both grades (timing and power groups). At 115 MHz every figure is the
130 MHz one plus the 1.003 ns of period. Power at 130 MHz failed at first,
because the workload ran clk at 8.695 ns; scd-130 now passes the bench the
grade's period.

======================== ========== ==========
Figure                   115 MHz    130 MHz
======================== ========== ==========
setup, func, slow (ns)   +1.400     +0.397
hold, fast (ns)          +0.051     +0.051
workload power (mW)      47.21      53.20
cell area (um2)          603,390    603,390
idle ratio               n/a        11.6%
busiest 50 um tile       78%        78%
======================== ========== ==========

Nothing failed in the timing groups at either grade. A rebuild from commit
7137d09 wrote the same final DEF as run F0 (section 1).
