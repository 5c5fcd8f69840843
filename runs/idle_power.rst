.. ============================================================================
.. idle_power.rst : idle over full-load standard-cell power
.. ============================================================================

=====================================
Run record: idle power of scd
=====================================

1. Run
======

``make check-idle-power STAT_COUNT=17`` ran at commit 7096626 on the final
layout (flow of commit ebe8940). The limit is 15%: the block stays clocked
in standby, and its standard cells must then draw at most 15% of their power
at full load.

The check writes the netlist from a copy of the layout database and runs the
workload bench on it with cell models built from the Liberty functions.
The workload run (seed 1) passed and gave the two windows below, which two
more runs record as SAIF, each from the window's start to its end.

========= ============= ============= ==============================================
Window    Start (ns)    End (ns)      Traffic
========= ============= ============= ==============================================
busy      14,621        59,183        back-to-back full sweeps, one beat per cycle
idle      78,911        96,301        none, 200 cycles after the pipeline drained
========= ============= ============= ==============================================

Power is read at the typical corner (typ_1p20V_25C) in mode func, from
parasitics that the check extracts from the routed layout with the kit's
OpenRCX rules. The macros' group is left out. Activity reached 113,314 of
117,776 pins. The runs took 3.7 s, 23.3 s and 30.4 s, and power 3.7 s.

2. Results
==========

The table below splits both windows by group.

================ ============ ============
Group            Busy (mW)    Idle (mW)
================ ============ ============
Sequential       17.5         1.05
Combinational    5.53         0.83
Clock            9.80         2.34
Standard cells   32.83        4.21
Macros (out)     19.0         0.99
================ ============ ============

Idle power is 12.8% of full load, under the 15% limit. The check prints
``FIGURE idle_power_mw 4.213``, ``FIGURE busy_power_mw 32.830`` and
``FIGURE idle_power_ratio_pct 12.8``. More than half of the idle power is
the clock tree and the clock gates, which keep toggling with no traffic.

The ratio grew with the clock tree, as the table below shows for the stages
that were measured. The first row was a trial with the same models and
windows on the placed netlist of an earlier build.

================================ ====================== ========== ========== =======
Stage                            Parasitics             Busy (mW)  Idle (mW)  Ratio
================================ ====================== ========== ========== =======
6_detail, no clock tree (trial)  placement estimate     24.4       1.43       5.9%
9_groute                         placement estimate     30.33      3.58       11.8%
10_route                         extracted              32.63      4.19       12.9%
final, after the ECO stage       extracted              32.83      4.21       12.8%
================================ ====================== ========== ========== =======

3. Models and fixes
===================

The first run used the kit's cell models, and the check stopped with
``check_idle_power: FAIL, activity of the busy window reached 0 of 116387
pins``. The simulator writes no pin activity for those models, so the power
analysis had only the ports. The Liberty models fixed it, with the bench's
own model of the clock gate, whose Liberty description gives no function to
build from.

In this run the bench still checked that ``scan_out`` is 0 in functional
mode, which the stitched chains broke, and its model fixed ``STAT_COUNT`` at
8. The check therefore placed the netlist under a wrapper that tied the
port, and compiled a copy of the model with 17. Both were later taken out:
the layout now gates each scan output with ``scan_en``, the bench no longer
looks at ``scan_out``, and its model reads ``STAT_COUNT`` from the register
PARAMS. On the final layout of the clean-clone sign-off run
(*Run record: routed block and full sign-off of scd*, section 8) the simplified check reads 3.975 mW
idle against 32.935 mW busy, a ratio of 12.1%.

4. Failing inputs
=================

``make check-idle-power-bad`` runs the check twice with bad settings, and
requires each to fail for its own reason. The output is listed below.

::

    FIGURE idle_power_ratio_pct 12.8
    check_idle_power: FAIL, idle power is 12.8% of full load, over 1%
    check_idle_power: idle window 80000 to 80000 ns
    check_idle_power: FAIL, the idle window has zero length

A bench that fails or prints no window, a SAIF whose duration differs from
its window, a power report without both windows, and activity on fewer than
90% of the pins also fail.

5. Not checked
==============

The simulation has no delays, so glitch power is missing from both windows.
Only one workload and one seed were run, and only the typical corner. The
parasitics are the check's own extraction, not the sign-off's.
