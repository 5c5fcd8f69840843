.. ============================================================================
.. w16_own_checks.rst : the own checks on the derivative scd-w16
.. ============================================================================

===========================================
Run record: own checks of scd-w16
===========================================

1. Run
======

The derivative scd-w16 was built with ``make LEVEL=scd-w16 final gds`` at
commit 1a93a12, and its parasitics were written by ``signoff run
signoff/scd_w16.toml --only slack --out build/w16/signoff-full`` (setup
+0.691 ns and hold +0.051 ns at 8.695 ns, 54 of 54 items). The own checks
then ran on that layout from commit e132663 with four threads:

.. code-block:: text

   make LEVEL=scd-w16 own-checks own-checks-bad BENCH_JOBS=1
   make LEVEL=scd-w16 pin-cap pin-cap-bad domain-hold

``BENCH_JOBS=1`` keeps the run list to one simulation of four threads at a
time, and the first command took 267 s. The derivative is offered at 115 MHz only, so the idle ratio and the
run list take clk at 8.695 ns.

2. Changes to the checks
========================

The gate-level checks loaded the kit's 512x32 model whatever the level, so
the derivative's ten 1024x16 macros had no model. They now take the models
from the ``macros`` field of the design description, which the scan and
reset checks read through ``--design`` on a level other than scd.

The benches instantiate ``scd_top``. A netlist whose top has another name
runs under the description's bench files outside ``tb/``, here
``tests/w16/scd_top_wrapper.sv``. That wrapper passed ``STAT_COUNT`` to
``scd_w16_top``, which a netlist does not declare, and the simulator stopped
on it. The checks first simulated a copy of the wrapper without the
override. The wrapper now passes no parameter and names the derivative's
instance ``dut``, as the sign-off command's bench and mutant checks need
(*Run record: release 2.2, the derivative scd-w16*), so the checks read it
as it is. The netlist sits one instance lower, and the power check takes
its activity scope from the wrapper.

The release 2.0 bench's commits run passed on the derivative's netlist at
8.695 ns (``check_bench_netlist: PASS, 1 of 1 runs at clk 8.695 ns``),
because its fault shows at the 130 MHz grade's period only (*Run record:
release 2.1 of scd, the bench at both grades*). ``check-bench-netlist-bad``
now runs it at 7.692 ns on every level. The simulation has no timing, so
the period only paces the bench.

Each level now names its own grades and work folder (``build/w16/own``),
and the reports read sign-off's parasitics from the level's folder. The scd
targets give the same commands as before (``make -n``), and their results
on scd's layout equal those of release 2.1, as listed in section 4.

3. Results on scd-w16
=====================

Every check passed, and every failing input failed for its own reason. The
figures are listed below.

=============================== ============================================== ============
Check                           Result                                         Limit
=============================== ============================================== ============
``check-scan``                  9 of 9 chains, 5,107 flops shifted (chains 0   9 of 9
                                to 7 of 587 on clk, chain 8 of 411 on pclk)
``check-xreset``                0 unknown in 1,222 samples over 852 clk        0
                                cycles, ready after 529 cycles
``check-idle-power``, 115 MHz   idle 3.732 mW, busy 32.178 mW, ratio 11.6%     15%
``check-bench-netlist``         12 of 12 runs at clk 8.695 ns                  12 of 12
``pin-cap``, slow               clk 12.41 fF, pclk 12.36 fF                    20 fF
``pin-cap``, fast               clk 13.23 fF, pclk 13.19 fF                    20 fF
``domain-hold``, slow           pclk to clk 0.538 ns, clk to pclk 0.507 ns     0.128 ns
``domain-hold``, fast           pclk to clk 0.185 ns, clk to pclk 0.153 ns     0.128 ns
=============================== ============================================== ============

The power check annotated 112,098 of 114,915 pins from the activity of each
window. The macros drew 24.27 mW busy and 1.01 mW idle beside the standard
cells. The worst same-edge hold is 0.153 ns at the fast corner, at
``u_apb.sweep_copy[2]$_DFF_PP0_/D``, and the typical corner gives 0.310 and
0.284 ns.

The failing inputs gave the lines below.

=================================== ======================================================================
Input                               Line
=================================== ======================================================================
Chain 5's middle flop fed from two  ``SCAN chain 5 clk length 587 compared 604 wrong 310 unknown 0 arrives 586``
flops back
Chain 3's middle scan input tied    ``SCAN chain 3 clk length 587 compared 604 wrong 309 unknown 0 arrives -1``
low
``u_intake.reinit_wait`` without    ``check_xreset: FAIL, 4296 unknown control outputs in 2185 samples after reset``
reset
Idle limit of 1%                    ``check_idle_power: FAIL, idle power is 11.6% of full load, over 1%``
Idle window of zero length          ``check_idle_power: FAIL, the idle window has zero length``
Grade 999                           ``check_idle_power: FAIL, missing file .../constraints/scd_grade_999.sdc``
Release 2.0 commits run, 7.692 ns   ``MISMATCH commits: COMMAND 1 answered pslverr 0, expected 1``
Clock pin limit of 5 fF             ``pin_cap: FAIL at slow, over 5 fF: clk 12.41 fF, pclk 12.36 fF``
=================================== ======================================================================

4. scd and scd-w16
==================

The same targets on scd's layout, built in the same copy, are compared with
the derivative's below.

=============================== ===================== =====================
Figure                          scd                   scd-w16
=============================== ===================== =====================
Scan chains, flops              9 of 9, 5,108         9 of 9, 5,107
Unknown after reset, ready      0, 529 cycles         0, 529 cycles
Idle ratio, 115 MHz             11.8%                 11.6%
Idle ratio, 130 MHz             11.7%                 not offered
Run list on the final netlist   12 of 12 at 7.692 ns  12 of 12 at 8.695 ns
Clock pin load, worst           13.22 fF (clk, fast)  13.23 fF (clk, fast)
Same-edge hold, worst           0.155 ns (fast)       0.153 ns (fast)
=============================== ===================== =====================

scd's figures equal those of release 2.1, and its failing inputs gave the
same lines as before.

5. Not checked
==============

The full sign-off run of the derivative was not made, so its parasitics
come from the slack check alone. ``domain-hold`` reports the margin and
does not judge it, so the comparison with 0.128 ns is made here.

6. Rerun on the final layout
============================

The layout changed after these runs: the end gaps became as wide as the
halo and the routing stage gained one antenna repair round (*Run record:
release 2.2, the derivative scd-w16*, sections 3 and 4). On the final
layout of commit a1dc9a9, with the parasitics of that record's run P4,
``make w16-own-checks w16-own-checks-bad BENCH_JOBS=1`` and ``make
w16-pin-cap w16-pin-cap-bad w16-domain-hold`` gave the figures below, and
every bad input failed as it must.

=============================== =====================
Figure                          scd-w16, final layout
=============================== =====================
Scan chains, flops              9 of 9, 5,107
Unknown after reset, ready      0 in 1,222 samples,
                                529 cycles
Idle ratio, 115 MHz             11.5% (3.692 of
                                32.087 mW)
Run list on the final netlist   12 of 12 at 8.695 ns
Clock pin load, worst           13.24 fF (pclk, fast)
Same-edge hold, worst           0.179 ns (fast, pclk
                                to clk)
=============================== =====================
