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
at the fast corner, where it is worst. Up to the routed sign-off of commit
c1a783e the sign-off command timed the cells with the stock flow platform's
Liberty, revision 0.1.3; from the closure runs on, with the kit's own,
revision 0.1.4, which the flow uses (*Run record: closure of scd on the
frozen RTL*, section 2).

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
full_deck, 1           c1a783e 17     GDS, DRC with  n/a        n/a      n/a        n/a        13    n/a
                                      extra and
                                      density rules;
                                      13 density
                                      rules failed
routing_headroom, 0-10 fc1d3bd 17     judged global  +0.034 to  n/a      n/a        0 to       n/a   n/a
                       to             route, 10 runs +0.546                         6,838
                       6af2e73                       (flow)
closure, so-c1         1f1236a 17     GDS, full      +0.859     0        +0.093     0          0     590,720
                                      sign-off;
                                      ir, record
                                      failed
closure, so-c2         6af2e73 17     GDS, full      +0.892     0        +0.073     0          0     592,728
                                      sign-off;
                                      record failed
full_deck, 2           50c3e23 17     filled GDS,    n/a        n/a      n/a        n/a        TM2.c n/a
                                      DRC with                                                 only
                                      extra and
                                      density rules
worst_paths            6af2e73 17     report on      +0.891     0        +0.073     n/a        n/a   n/a
                                      so-c2's
                                      parasitics
handoff                6af2e73 17     views read     n/a        n/a      n/a        n/a        n/a   n/a
                                      back, 4 of 4
closure, record        50c3e23 17     filled GDS,    +0.892     0        +0.073     0          0     592,728
                                      full sign-off
                                      with --record
closure, clean clone   d720b09 17     filled GDS,    +0.892     0        +0.073     0          0     592,728
                                      full sign-off
                                      from a clean
                                      clone
release                d720b09 17     --release run  +0.892     0        +0.073     0          0     592,728
                                      in that clone
test_capture, cap1-4   1ba595d 17     capture mode   +0.892     0        +0.073     n/a        n/a   592,728
                       and            timing on the
                       later          1.0 layout;
                                      sdc limit open
grid_trial, g1-g5      ef79ab1 17     grid trial on  n/a        n/a      n/a        n/a        n/a   n/a
                                      the 1.0
                                      abstract
antenna_strict, a1     d720b09 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the 1.0 GDS
antenna_strict, a4     644104a 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the 1.1 GDS
full_deck, 3           644104a 17     filled GDS,    n/a        n/a      n/a        n/a        TM2.c n/a
                                      DRC with                                                 only
                                      extra and
                                      density rules
spare_cells, sp1-sp5   ce49458 17     filled GDS,    +0.893     0        +0.102     0          0     620,519
                                      full sign-off;
                                      record failed
release_1_1, candidate 398d880 17     filled GDS,    +0.893     0        +0.102     0          0     620,519
                                      full sign-off
                                      with --record;
                                      sdc open
spare_cells, 9130a2b   9130a2b 17     filled GDS,    +0.899     0        +0.034     0          0     607,147
                                      full sign-off
                                      from a clean
                                      clone; record
                                      failed
spare_cells, 2ef7638   2ef7638 17     filled GDS,    +0.861     0        +0.052     0          0     612,052
                                      full sign-off
                                      with --record;
                                      sdc open
release_1_1            644104a 17     filled GDS,    +0.861     0        +0.052     0          0     612,052
                                      full sign-off
                                      from a clean
                                      clone; sdc
                                      open
release_1_1            644104a 17     --release run  +0.861     0        +0.052     0          0     612,052
                                      in that clone;
                                      sdc failed
capture_clock, T1      644104a 17     sign-off       +0.861     0        -0.384     n/a        n/a   612,052
                                      slack of the
                                      1.1 layout,
                                      capture on one
                                      clock; hold
                                      failed
capture_clock, T2      5c875af 17     filled GDS,    +0.773     0        +0.065     0          0     621,100
                       and            full sign-off;
                       edits          record failed
capture_clock, T3      02b5f71 17     filled GDS,    +0.864     0        +0.102     0          0     637,439
                                      full sign-off
                                      with --record
port_buffers           644104a 17     final layout   n/a        n/a      n/a        n/a        n/a   n/a
                                      read by the
                                      port check
release_1_2            ffdadca 17     filled GDS,    +0.864     0        +0.102     0          0     637,439
                                      full sign-off
                                      from a clean
                                      clone
release_1_2            ffdadca 17     --release run  +0.864     0        +0.102     0          0     637,439
                                      in that clone
antenna_strict, a5     ffdadca 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the 1.2 GDS
release_1_3, E1        6c329b6 17     change of 1.3, +0.864     0        +0.102     0          0     637,439
                                      its first
                                      scripts, not
                                      committed, no
                                      bench patch;
                                      power and ir
                                      failed
release_1_3, E2        236d449 17     change, full   +0.864     0        +0.102     0          0     637,439
                                      sign-off with
                                      the first
                                      bench patches;
                                      design failed
                                      (15 bench
                                      runs), record
                                      missing
release_1_3, E3        af1af6d 17     change, full   +0.864     0        +0.102     0          0     637,439
                                      sign-off with
                                      --record
release_1_3, C1        b5d4210 17     both, full     +0.864     0        +0.102     0          0     637,439
                                      sign-off from
                                      a clean clone
release_1_3, C2        f818766 17     both, full     +0.864     0        +0.102     0          0     637,439
                                      sign-off from
                                      a clean clone
release_1_3            abffde6 17     both, full     +0.864     0        +0.102     0          0     637,439
                                      sign-off from
                                      a clean clone
release_1_3            abffde6 17     --release run  +0.864     0        +0.102     0          0     637,439
                                      of the change
antenna_strict, a6     abffde6 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the 1.3 GDS
area_attribution       abffde6 17     databases of   n/a        n/a      n/a        n/a        n/a   637,439 and
                                      1.1 and 1.3,                                                   612,052
                                      read
release_1_4, X0        b239249 17     global route,  -0.494     -61.04   n/a        1          n/a   n/a
                                      stopped
release_1_4, X1 to X16 none    17     trials to GDS, see the    record   n/a        0          n/a   599,719 to
                                      not committed  flow's own                                      621,153
                                                     extraction
release_1_4, C1        99e5246 17     full sign-off, +0.682     0        +0.041     0          0     603,655
                                      record failed
release_1_4, C2        none    17     full sign-off, +0.869     0        +0.042     0          0     603,792
                                      not committed;
                                      record failed
release_1_4, C3        none    17     full sign-off, +0.746     0        +0.044     0          0     601,225
                                      not committed;
                                      record failed
release_1_4, C4        none    17     full sign-off, +0.746     0        +0.044     0          0     601,483
                                      not committed;
                                      record failed
release_1_4, C5        2613c2a 17     full sign-off, +0.878     0        +0.032     0          0     605,777
                                      power goal
                                      failed
release_1_4, C6        none    17     full sign-off, +0.549     0        +0.054     0          0     603,223
                                      not committed;
                                      record failed
release_1_4, C7        f4dc28f 17     full sign-off  +0.801     0        +0.053     0          0     603,243
                                      and --record
release_1_4            aaf2728 17     full sign-off  +0.801     0        +0.053     0          0     603,243
                                      from a clean
                                      clone
release_1_4            aaf2728 17     --release run  +0.801     0        +0.053     0          0     603,243
                                      in that clone
antenna_strict, a7     aaf2728 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the 1.4 GDS
release_1_4, V1        36ed9b6 17     filled GDS,    n/a        n/a      n/a        0          0     603,243
                                      the release
                                      DEF rebuilt
first_run_130, F0      7137d09 17     global route   +0.393     0        n/a        0          n/a   603,390
                                      at 130 MHz,    (flow)
                                      classed
first_run_130, F0      7137d09 17     GDS, timing    +0.397     0        +0.051     0          n/a   603,390
                                      and power at   (130 MHz)
                                      both grades
release_2_0, T1        34c8bc3 17     GDS, timing    +0.519     0        +0.055     0          n/a   603,130
                                      and power at   (130 MHz)
                                      both grades
release_2_0, T2        e3825d6 17     GDS, timing    +0.512     0        +0.053     0          n/a   602,305
                                      and power at   (130 MHz)
                                      both grades
release_2_0, C1        e3825d6 17     full sign-off  +0.512     0        +0.053     0          0     602,305
                                      at both        (130 MHz)
                                      grades, then
                                      --record
release_2_0            56a1d8d 17     full sign-off  +0.512     0        +0.053     0          0     602,305
                                      at both        (130 MHz)
                                      grades from a
                                      clean clone
release_2_0            56a1d8d 17     --release run  +0.512     0        +0.053     0          0     602,305
                                      at both        (130 MHz)
                                      grades in that
                                      clone
antenna_strict, a8     56a1d8d 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the 2.0 GDS
release_2_0, R8        56a1d8d 17     filled GDS,    +1.515     0        +0.053     0          TM2.c 602,305
                                      DRC with       (115 MHz)                                 only
                                      extra and
                                      density rules
release_2_0, R2        56a1d8d 17     drop with the  n/a        n/a      n/a        n/a        n/a   n/a
                                      strap ends
                                      fed, 130 MHz;
                                      0.365%
release_2_1, trace     487e905 17     commits run    n/a        n/a      n/a        n/a        n/a   n/a
                                      traced at both
                                      grades, every
                                      answer by the
                                      rule: a bench
                                      fault
release_2_1, trace     9a436f3 17     the same with  n/a        n/a      n/a        n/a        n/a   n/a
                                      the 2.1 bench,
                                      87 COMMITs at
                                      each grade by
                                      the rule
release_2_1, R1        859136d 17     full sign-off  +0.512     0        +0.053     0          0     602,305
                                      at both        (130 MHz)
                                      grades from a
                                      clean clone
release_2_1, R2        859136d 17     --release run  +0.512     0        +0.053     0          0     602,305
                                      at both        (130 MHz)
                                      grades in that
                                      clone
antenna_strict, a9     859136d 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the 2.1 GDS
w16_handoff, H2-H5     6b4b619 17     scd-w16 views  +0.691     0        +0.051     n/a        n/a   n/a
                                      read back, 4
                                      of 5; grid
                                      trial failed
w16_handoff, H6        6aec93d 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the scd-w16
                                      GDS
w16_own_checks         e132663 17     scd-w16 final  +0.691     n/a      +0.051     n/a        n/a   n/a
                                      layout, own    (115 MHz)
                                      checks on
                                      sign-off's
                                      slack run
release_2_2, T1        e2bedc1 17     tree stage,    +0.43      0        n/a        n/a        n/a   n/a
                                      failed: no     (place)
                                      site for the
                                      pclk entry
release_2_2, P1        a4eb035 17     full sign-off, +0.691     0        +0.051     0          0     583,940
                                      bench files
                                      missing
release_2_2, P2        2320148 17     full sign-off, +0.691     0        +0.051     0          0     583,940
                                      drop: feed
                                      points on no
                                      strap
release_2_2, P3        b67c888 17     full sign-off, +0.851     0        +0.049     0          0     583,647
                                      one antenna
                                      net at 201.2
release_2_2, P4        a1dc9a9 17     full sign-off, +0.851     0        +0.049     0          0     583,647
                                      SIGNOFF PASS,
                                      --record
release_2_2, A1        a1dc9a9 17     P4 layout at   -0.152     n/a      n/a        0          n/a   583,647
                                      130 MHz,       (130 MHz)
                                      analysis
release_2_2, P5        a1dc9a9 17     drop while     n/a        n/a      n/a        n/a        n/a   n/a
                                      initializing,
                                      0.037%
release_2_2, R1        7a63f84 17     full sign-off, +0.512     0        +0.053     0          0     602,305
                                      scd and        (130 MHz)
                                      scd-130 from a
                                      clean clone
release_2_2, R1        7a63f84 17     full sign-off, +0.851     0        +0.049     0          0     583,647
                                      scd-w16, same
                                      clone
release_2_2, R2        7a63f84 17     --release run  +0.512,    0        +0.053,    0          0     602,305,
                                      at all three   +0.851              +0.049                      583,647
antenna_strict, a10    7a63f84 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on both GDS
release_2_2, R8        a1dc9a9 17     scd-w16 with   +0.851     0        +0.049     0          TM2.c 583,647
                                      extra and                                                only
                                      density rules
release_2_2, R10       6fb3fba 17     read-back and  n/a        n/a      n/a        n/a        n/a   n/a
                                      own checks
                                      again after
                                      the release
release_2_3, S1        fed07db 17     synthesis,     n/a        n/a      n/a        n/a        n/a   431,201
                                      scd-compact
release_2_3, T1        n/a     17     global route,  +0.451     0        -0.043     3,609      n/a   n/a
                                      every unit in
                                      a region
release_2_3, T2        n/a     17     tree stage,    n/a        n/a      n/a        n/a        n/a   n/a
                                      no site for
                                      the clk entry
release_2_3, T3        n/a     17     global route,  +0.988     0        +0.030     1          n/a   n/a
                                      south band
release_2_3, T4        a75e69f 17     global route,  +0.749     0        +0.034     0          n/a   n/a
                                      corner
                                      corridor
release_2_3, P1        2aefefc 17     full sign-off, +0.901     0        +0.045     0          0     601,207
                                      record missing
release_2_3, P2        bb2b73f 17     full sign-off  +0.901     0        +0.045     0          0     601,207
                                      with --record,
                                      SIGNOFF PASS
release_2_3, A1        bb2b73f 17     P2 layout at   -0.103     n/a      n/a        0          n/a   601,207
                                      130 MHz
release_2_3, R1        d7fe766 17     full sign-off, +0.512     0        +0.053     0          0     602,305
                                      scd and        (130 MHz)
                                      scd-130 from a
                                      clean clone
release_2_3, R1        d7fe766 17     full sign-off, +0.851     0        +0.049     0          0     583,647
                                      scd-w16, same
                                      clone
release_2_3, R1        d7fe766 17     full sign-off, +0.901     0        +0.045     0          0     601,207
                                      scd-compact,
                                      same clone
release_2_3, R2        d7fe766 17     --release run  +0.512,    0        +0.053,    0          0     602,305,
                                      at all four    +0.851,             +0.049,                     583,647,
                                                     +0.901              +0.045                      601,207
release_2_3, R6        d7fe766 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the three
                                      GDS
release_2_3, R10       5c1c72c 17     scd-compact    +0.901     0        +0.045     0          TM2.c 601,207
                                      with extra and                                           only
                                      density rules
release_2_3, V1        c3bfc85 17     the three      n/a        n/a      n/a        n/a        n/a   n/a
                                      levels rebuilt
                                      to the final
                                      DEF, same
                                      SHA-256s
release_2_4, T0        3f575c8 17     tree stage,    n/a        n/a      n/a        n/a        n/a   n/a
                                      lead 0.374 ns
release_2_4, T1        42431f7 17     tree stage,    n/a        n/a      n/a        n/a        n/a   n/a
                                      lead 0.420 ns
release_2_4, T2        f92fc2b 17     global route,  +0.433     0        n/a        1          n/a   n/a
                                      read gate
                                      delays
release_2_4, T3        0378d9d 17     global route,  +0.360     0        n/a        2          n/a   n/a
                                      strip corridor
release_2_4, T4        2f01ebf 17     global route,  +0.561     0        n/a        0          n/a   n/a
                                      gap rows cut
release_2_4, P1        2f01ebf 17     full sign-off, +0.574     0        +0.038     0          0     600,443
                                      port skew      (130 MHz)
release_2_4, P2        b2b4892 17     global route,  +0.445     0        n/a        2          n/a   n/a
                                      scan ends
                                      moved
release_2_4, P3        8dfd914 17     full sign-off  +0.268     0        +0.040     0          0     600,430
                                      with --record, (130 MHz)
                                      SIGNOFF PASS
release_2_4, A1        a5ece4e 17     P3 layout,     +0.272     n/a      n/a        0          n/a   600,430
                                      worst paths at
                                      130 MHz
release_2_4, A2        a5ece4e 17     2.3 layout at  -0.102     n/a      +0.045     0          n/a   601,207
                                      130 MHz
release_2_4, R1        0b82e09 17     full sign-off, +0.268     0        +0.040     0          0     600,430
                                      all five       (compact,
                                      levels from a  130 MHz)
                                      clean clone
release_2_4, R2        0b82e09 17     --release at   +0.512,    0        +0.053,    0          0     602,305,
                                      all five       +0.851,             +0.049,                     583,647,
                                                     +0.268              +0.040                      600,430
release_2_4, R6        0b82e09 17     stricter deck  n/a        n/a      n/a        n/a        0     n/a
                                      on the three
                                      GDS
release_2_4, R9        0b82e09 17     scd-compact    +1.271     0        +0.040     0          TM2.c  600,430
                                      with extra and
                                      density rules
release_2_4, A3        cfed065 17     read clock     n/a        n/a      n/a        n/a        n/a   n/a
                                      gates, 2.3 and
                                      2.4 layouts at
                                      130 MHz
release_2_4, V1        789d88c 17     the three      n/a        n/a      n/a        n/a        n/a   n/a
                                      levels rebuilt
                                      to the final
                                      DEF, same
                                      SHA-256s
release_2_4, E1        ed5a47f 17     metal-only     +1.427,    0        n/a        n/a        0     n/a
                                      test change on +0.424
                                      base 2.0 at
                                      both grades;
                                      lock and
                                      record failed
                                      in the copy
release_2_4, R3-R5     0b82e09 17     hand-off and   n/a        n/a      n/a        n/a        n/a   n/a
                                      read-back of
                                      the three
                                      levels
release_2_4, R7        726b831 17     CI, 20 passed  n/a        n/a      n/a        n/a        n/a   n/a
release_2_4, R8        0b82e09 17     compact        +0.272     n/a      n/a        n/a        n/a   600,430
                                      endpoint       (130 MHz)
                                      classes at
                                      both grades
release_2_4, V2        0bb689b 17     the three      n/a        n/a      n/a        n/a        n/a   n/a
                                      levels rebuilt
                                      to the final
                                      DEF, same
                                      SHA-256s
release_2_5, T0        b2abe1d 17     global route,  -0.063     -5.704   n/a        0          n/a   n/a
                                      2.2 flow at
                                      130 MHz, core
                                      fixed
release_2_5, T1        13eada0 17     global route,  +0.160     0        n/a        0          n/a   n/a
                                      read gate
                                      delays
release_2_5, T2        a615e74 17     global route,  +0.389     0        n/a        0          n/a   n/a
                                      reset tree
release_2_5, P1        33b05a3 17     full sign-off  +0.395     0        +0.032     0          0     596,636
                                      with --record, (130 MHz)
                                      SIGNOFF PASS
                                      at both grades
release_2_5, A1        eb216c0 17     P1 layout,     +0.395     n/a      n/a        0          n/a   596,636
                                      worst paths
                                      and reset tree
                                      at 130 MHz
release_2_5, A2        33b05a3 17     2.2 layout at  -0.152     n/a      +0.049     0          n/a   583,647
                                      130 MHz
release_2_5, V1        33b05a3 17     the three      n/a        n/a      n/a        n/a        n/a   n/a
                                      levels rebuilt
                                      in a clean
                                      clone, same
                                      SHA-256s
release_2_5, A3        df79841 17     idle split,    n/a        n/a      n/a        n/a        n/a   n/a
                                      compact 2.3
                                      and 2.4,
                                      derivative 2.2
                                      and 2.5
release_2_5, M4-M5     cb1c72e 17     metal-only     +1.427,    0        +0.053,    n/a        0     602,305,
                                      test change on +1.271              +0.040                      600,429
                                      2.0 and
                                      2.4-compact,
                                      both grades,
                                      SIGNOFF PASS
release_2_5, M13-M14   3aff98e 17     metal-only     +1.364,    0        +0.032     n/a        0     596,636
                                      test change on +0.361
                                      2.5-w16, both
                                      grades,
                                      SIGNOFF PASS
release_2_5, R1        3aff98e 17     full sign-off, +0.395     0        +0.032     0          0     596,636
                                      all six levels (scd-w16,
                                      from a clean   130 MHz)
                                      clone
release_2_5, R2        3aff98e 17     --release at   +0.512,    0        +0.053,    0          0     602,305,
                                      all six        +0.395,             +0.032,                     596,636,
                                                     +0.268              +0.040                      600,429
release_2_5, R3-R4     3aff98e 17     hand-off,      n/a        n/a      n/a        n/a        0     n/a
                                      read-back and
                                      stricter deck
                                      of the three
                                      levels
release_2_5, R6        3aff98e 17     scd-w16 with   +1.398     0        +0.032     0          TM2.c  596,636
                                      extra and
                                      density rules
release_2_6, S1-S3     6add432 17     full sign-off  +0.482,    0        +0.047,    0          0     610,212,
                                      with --record  +0.395,             +0.035,                     594,176,
                                      of scd,        +0.366              +0.026                      598,431
                                      scd-w16 and
                                      scd-compact
                                      from the
                                      mended RTL
                                      (130 MHz)
release_2_6, R1        6add432 17     full sign-off, +0.366     0        +0.026     0          0     598,431
                                      all six levels (compact,
                                      from a clean   130 MHz)
                                      clone
release_2_6, R3-R5     6add432 17     reports,       n/a        n/a      n/a        n/a        0     n/a
                                      hand-off,
                                      read-back and
                                      stricter deck
                                      of the three
                                      levels
release_2_6, R6        639f932 17     the three      +1.485,    0        +0.047,    0          TM2.c 610,212,
                                      levels with    +1.398,             +0.035,                     594,176,
                                      extra and      +1.369              +0.026                      598,431
                                      density rules
release_2_6, R2, R7    6add432 17     drop with the  n/a        n/a      n/a        n/a        n/a   n/a
                                      strap-end feed
                                      (scd) and over
                                      the
                                      initialization
                                      (scd-w16)
release_2_6, R8        ac466d5 17     CI, 20 passed  n/a        n/a      n/a        n/a        n/a   n/a
====================== ======= ====== ============== ========== ======== ========== ========== ===== ==============

The project's own checks measure what the sign-off command does not. Their
figures on the final layout are given in the table below.

================ ============================= ======== ============
Record           Figure                        Value    Limit
================ ============================= ======== ============
closure          scan_chains_passed            9        9 of 9
closure          scan_flops_shifted            5,108    every flop
closure          xreset_unknown_samples        0        0
closure          xreset_ready_cycles           529      n/a
closure          idle_power_mw                 3.822    n/a
closure          busy_power_mw                 33.306   n/a
closure          idle_power_ratio_pct          11.5     15
release_1_1      scan_chains_passed            9        9 of 9
release_1_1      scan_flops_shifted            5,108    every flop
release_1_1      xreset_unknown_samples        0        0
release_1_1      idle_power_mw                 3.886    n/a
release_1_1      busy_power_mw                 33.688   n/a
release_1_1      idle_power_ratio_pct          11.5     15
release_1_1      scan_en hold, fast, worst     +0.261   >= 0
release_1_1      spare reach, worst            140.9 um 150 um
release_1_2      scan_chains_passed            9        9 of 9
release_1_2      scan_flops_shifted            5,108    every flop
release_1_2      xreset_unknown_samples        0        0
release_1_2      idle_power_mw                 4.172    n/a
release_1_2      busy_power_mw                 33.969   n/a
release_1_2      idle_power_ratio_pct          12.3     15
release_1_2      spare reach, worst            142.9 um 150 um
release_1_2      port buffer reach, worst      19.8 um  25 um
release_1_2      input diode reach, worst      20.4 um  25 um
release_1_3      scan_chains_passed            9        9 of 9
release_1_3      scan_flops_shifted            5,108    every flop
release_1_3      xreset_unknown_samples        0        0
release_1_3      idle_power_mw                 4.176    n/a
release_1_3      busy_power_mw                 33.975   n/a
release_1_3      idle_power_ratio_pct          12.3     15
release_1_3      spares in use                 4        4
release_1_3      spare reach, worst            206.6 um reported
release_1_3      port buffer reach, worst      19.8 um  25 um
release_1_3      input diode reach, worst      20.4 um  25 um
release_1_4      scan_chains_passed            9        9 of 9
release_1_4      scan_flops_shifted            5,108    every flop
release_1_4      xreset_unknown_samples        0        0
release_1_4      idle_power_mw                 4.017    n/a
release_1_4      busy_power_mw                 32.550   n/a
release_1_4      idle_power_ratio_pct          12.3     15
release_1_4      spares in use                 0        0
release_1_4      spare reach, worst            142.9 um 150 um
release_1_4      port and entry buffer reach   24.4 um  25 um
release_1_4      input diode reach, worst      21.2 um  25 um
release_2_0      scan_chains_passed            9        9 of 9
release_2_0      scan_flops_shifted            5,108    every flop
release_2_0      xreset_unknown_samples        0        0
release_2_0      idle_power_mw, 130 MHz        4.299    n/a
release_2_0      busy_power_mw, 130 MHz        36.775   n/a
release_2_0      idle_power_ratio_pct          11.7     15
release_2_0      spares in use                 0        0
release_2_0      spare reach, worst            143.2 um 150 um
release_2_0      port and entry buffer reach   20.0 um  25 um
release_2_0      input diode reach, worst      20.7 um  25 um
release_2_0      bench runs at 7.692 ns        11 of 12 12 of 12
release_2_1      scan_chains_passed            9        9 of 9
release_2_1      xreset_unknown_samples        0        0
release_2_1      idle_power_mw, 115 MHz        3.858    n/a
release_2_1      busy_power_mw, 115 MHz        32.593   n/a
release_2_1      idle_power_ratio_pct, 115 MHz 11.8     15
release_2_1      idle_power_ratio_pct, 130 MHz 11.7     15
release_2_1      bench runs at 7.692 ns, RTL   12 of 12 12 of 12
release_2_1      bench runs at 7.692 ns, final 12 of 12 12 of 12
                 netlist
release_1_4      clock pin load, worst         13.99 fF 20 fF
release_1_4      same-edge hold, worst         0.165 ns >= 0
w16_own_checks   scan_chains_passed            9        9 of 9
w16_own_checks   scan_flops_shifted            5,107    every flop
w16_own_checks   xreset_unknown_samples        0        0
w16_own_checks   xreset_ready_cycles           529      n/a
w16_own_checks   idle_power_mw, 115 MHz        3.732    n/a
w16_own_checks   busy_power_mw, 115 MHz        32.178   n/a
w16_own_checks   idle_power_ratio_pct, 115 MHz 11.6     15
w16_own_checks   bench runs at 8.695 ns, final 12 of 12 12 of 12
                 netlist
w16_own_checks   clock pin load, worst         13.23 fF 20 fF
w16_own_checks   same-edge hold, worst         0.153 ns 0.128 ns
release_2_2      scan_chains_passed, scd-w16   9        9 of 9
release_2_2      xreset_unknown_samples,       0        0
                 scd-w16
release_2_2      idle_power_ratio_pct, scd-w16 11.5     15
release_2_2      bench runs at 8.695 ns, final 12 of 12 12 of 12
                 netlist, scd-w16
release_2_2      clock pin load, worst,        13.24 fF 20 fF
                 scd-w16
release_2_2      same-edge hold, worst,        0.179 ns 0.128 ns
                 scd-w16
release_2_3, O1  scan_chains_passed,           9        9 of 9
                 scd-compact
release_2_3, O1  xreset_unknown_samples,       0        0
                 scd-compact
release_2_3, O1  idle_power_ratio_pct,         11.6     15
                 scd-compact
release_2_3, O1  bench runs at 8.695 ns, final 12 of 12 12 of 12
                 netlist, scd-compact
release_2_3, O1  clock pin load, worst,        13.19 fF 20 fF
                 scd-compact
release_2_3, O1  same-edge hold, worst,        0.176 ns 0.128 ns
                 scd-compact
release_2_3, O1  spare reach, worst,           141.9 um 150 um
                 scd-compact
release_2_4, O1  scan_chains_passed,           9        9 of 9
                 scd-compact
release_2_4, O1  xreset_unknown_samples,       0        0
                 scd-compact
release_2_4, O1  idle_power_ratio_pct,         12.6     15
                 scd-compact, 115 MHz
release_2_4, O1  idle_power_ratio_pct,         12.5     15
                 scd-compact, 130 MHz
release_2_4, O1  bench runs at 7.692 ns, final 12 of 12 12 of 12
                 netlist, scd-compact
release_2_4, O1  clock pin load, worst,        13.17 fF 20 fF
                 scd-compact
release_2_4, O1  same-edge hold, worst,        0.157 ns 0.128 ns
                 scd-compact
release_2_4, O1  spare reach, worst,           142.7 um 150 um
                 scd-compact
release_2_5, R1  scan_chains_passed, scd-w16   9        9 of 9
release_2_5, R1  xreset_unknown_samples,       0        0
                 scd-w16
release_2_5, R1  idle_power_ratio_pct,         11.8     15
                 scd-w16, 115 MHz
release_2_5, R1  idle_power_ratio_pct,         11.7     15
                 scd-w16, 130 MHz
release_2_5, R1  bench runs at 7.692 ns, final 12 of 12 12 of 12
                 netlist, scd-w16
release_2_5, R1  clock pin load, worst,        13.76 fF 20 fF
                 scd-w16
release_2_5, R1  same-edge hold, worst,        0.138 ns 0.128 ns
                 scd-w16
release_2_5, R1  spare reach, worst, scd-w16   141.9 um 150 um
release_2_6, R1  scan_chains_passed, each      9        9 of 9
                 level
release_2_6, R1  xreset_unknown_samples, each  0        0
                 level
release_2_6, R1  idle_power_ratio_pct, scd,    12.5,    15
                 115 and 130 MHz               12.3
release_2_6, R1  idle_power_ratio_pct,         12.3,    15
                 scd-w16, 115 and 130 MHz      12.1
release_2_6, R1  idle_power_ratio_pct,         13.0,    15
                 scd-compact, 115 and 130 MHz  12.9
release_2_6, R1  bench runs at 7.692 ns, final 12 of 12 12 of 12
                 netlist, each level
release_2_6, R1  scan-out gate tied high,      fails    fails
                 each level
release_2_6, R1  same-edge hold, worst, scd,   0.166,   0.128 ns
                 scd-w16, scd-compact          0.152,
                                               0.146 ns
release_2_6, R1  spare reach, worst, scd,      142.9,   150 um
                 scd-w16, scd-compact          141.3,
                                               140.8 um
================ ============================= ======== ============

2. CI times
===========

The CI pieces took the times below from a clean clone on this machine, with
four threads, at ``STAT_COUNT`` 8; ``ci-flow`` includes synthesis and the
stages through global placement. The whole of ``make ci``, with the bench,
coverage and mutants of ``ci-bench`` first, took 150 s from a clean clone of
commit c1a783e at ``STAT_COUNT`` 17, and ``.ci/run`` took 221 s from a clean
clone of commit d720b09 and from a clean clone of commit ffdadca (release
1.2), each with ``make signoff`` running in another clone at the same time.
From a clean clone of commit abffde6 (release 1.3), which adds the change's
bench, coverage and mutants in ``ci-bench-eco``, it took 318 s in the same
way. Release 1.4 drops that target with the change's patches, and ``.ci/run``
took 236 s from a clean clone of commit ef227ff, with other runs on the
machine. Release 2.1 adds ``bench-130``, the run list at 7.692 ns on the
RTL, and ``.ci/run`` took 313 s from a clean clone of commit 859136d, with
``make signoff`` running in another clone.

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

These times were taken at release 1.4. From release 2.1 ``check-idle-power``
runs at both grades, about 50 s each, and ``check-bench-netlist`` runs the
list on the final netlist in about 25 s.
