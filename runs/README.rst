.. ============================================================================
.. README.rst : table of the layout and synthesis runs of scd
.. ============================================================================

==============
Runs of scd
==============

1. Runs
=======

Each run that decided something has a record of its own. The table below
lists them in order, with the stage that each reached. Slacks are setup and
hold at the slow corner in mode func, with ideal clocks and estimated
parasitics, so hold on the macro inputs is still open by plan.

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
====================== ======= ====== ============== ========== ======== ========== ========== ===== ==============

2. CI times
===========

The CI pieces took the times below from a clean clone on this machine, with
four threads; ``ci-flow`` includes synthesis and the stages through global
placement.

================== ========
Target             Time (s)
================== ========
check-withdrawn    0.2
ci-flow            8.6
ci-floorplan       0.8
ci-early           19.2
ci-eqcheck         6.7
================== ========
