.. ============================================================================
.. README.rst : table of the layout and synthesis runs of scd
.. ============================================================================

==============
Runs of scd
==============

1. Runs
=======

Each run that decided something has a record of its own. The table below
lists them in order, with the stage that each reached. Up to placement the
slacks are setup and hold at the slow corner in mode func, with ideal clocks
and estimated parasitics, so hold on the macro inputs is still open by plan.
For the routed block they are sign-off's, on extracted parasitics, with hold
at the fast corner, where it is worst.

====================== ======= ====== ============== ========== ======== ========== ========== ===== ==============
Record                 Commit  STAT   Stage reached  Setup WNS  TNS      Hold WNS   Overflow   DRC   Cell area
                               COUNT                 (ns)       (ns)     (ns)                        (um2)
====================== ======= ====== ============== ========== ======== ========== ========== ===== ==============
grid_channels          91ccd68 8      grid, failed   n/a        n/a      n/a        n/a        n/a   n/a
early_signoff          b2e857f 8      placement      n/a        n/a      n/a        n/a        n/a   n/a
synthesis_size         85357f0 4-17   synthesis      n/a        n/a      n/a        n/a        n/a   263,930 (4) to
                                                                                                     430,310 (17)
first_placement        13e55f5 8      detailed       +0.767     0        -0.420     0 (trial)  not   400,901
                                      placement                                                run
first_placement        13e55f5 12     detailed       +0.799     0        -0.369     not run    not   461,796
                                      placement                                                run
first_placement        13e55f5 17     detailed       +0.794     0        -0.410     not run    not   542,785
                                      placement                                                run
equivalence_parameters e95bff9 12, 17 placement      n/a        n/a      n/a        n/a        n/a   n/a
scan_shift             7096626 17     final          n/a        n/a      n/a        n/a        n/a   n/a
reset_x                7096626 17     final          n/a        n/a      n/a        n/a        n/a   n/a
idle_power             7096626 17     final          n/a        n/a      n/a        n/a        n/a   n/a
routed_signoff         46ccac6 17     GDS, full      +0.694     0        +0.119     0          0     586,276
                                      sign-off
routed_signoff, 8      c1a783e 17     GDS, full      +0.694     0        +0.119     0          0     586,276
                                      sign-off from
                                      a clean clone
====================== ======= ====== ============== ========== ======== ========== ========== ===== ==============

The project's own checks measure what the sign-off command does not. Their
figures on the final layout are given in the table below.

================ ============================= ======== ============
Record           Figure                        Value    Limit
================ ============================= ======== ============
scan_shift       scan_chains_passed            9        9 of 9
scan_shift       scan_flops_shifted            5,108    every flop
reset_x          xreset_unknown_samples        0        0
reset_x          xreset_ready_cycles           529      n/a
idle_power       idle_power_mw                 3.975    n/a
idle_power       busy_power_mw                 32.935   n/a
idle_power       idle_power_ratio_pct          12.1     15
================ ============================= ======== ============

2. CI times
===========

The CI pieces took the times below from a clean clone on this machine, with
four threads, at ``STAT_COUNT`` 8; ``ci-flow`` includes synthesis and the
stages through global placement. The whole of ``make ci``, with the bench,
coverage and mutants of ``ci-bench`` first, took 150 s from a clean clone of
commit c1a783e at ``STAT_COUNT`` 17.

================== ========
Target             Time (s)
================== ========
check-withdrawn    0.2
ci-flow            8.6
ci-floorplan       0.8
ci-early           19.2
ci-equiv           6.7
================== ========

The own checks took the times below on the final layout at ``STAT_COUNT``
17, with four threads and other runs on the machine.

==================== ========
Target               Time (s)
==================== ========
check-scan           1.5
check-xreset         0.6
check-idle-power     51
own-checks           65
own-checks-bad       62
==================== ========
