.. ============================================================================
.. scan_shift.rst : shift simulation through the nine scan chains
.. ============================================================================

=====================================
Run record: scan shift of scd
=====================================

1. Run
======

``make check-scan STAT_COUNT=17`` ran at commit 7096626 on the final layout
(routed and repaired, flow of commit ebe8940). The netlist holds 5,108 scan
flip-flops, and the chain list accounts for every one of them. The simulator
ran the netlist in four states with the kit's cell models and without
timing, in shift mode: ``scan_en`` and ``test_mode`` at 1, both resets
released, and both clocks at 40 ns with pclk 10 ns behind clk.

Each chain received its own pseudo-random sequence of 1,192 bits, twice the
longest chain plus 16. From the edge at which the first bit must reach
``scan_out``, every later output bit was compared with the input, and the
number of edges after which the output first follows the input was searched
from one edge upwards. The simulation took 1.3 s.

2. Results
==========

Every chain returned its sequence after exactly its listed length, as the
table below shows. No output bit was unknown.

====== ====== ======== ============= ======= ==============
Chain  Clock  Length   Bits compared Wrong   Arrives after
====== ====== ======== ============= ======= ==============
0 to 6 clk    587 each 606 each      0       587 edges
7      clk    588      605           0       588 edges
8      pclk   411      782           0       411 edges
====== ====== ======== ============= ======= ==============

The check prints ``FIGURE scan_chains_passed 9`` and
``FIGURE scan_flops_shifted 5108``.

The kit's models hold X in a flip-flop until it loads a known value, so a
flop left out of its chain shows as an unknown bit. The same run passed on
the placed netlist before the clock tree and on the globally routed one,
where the tree's buffers sit between the clock port and the flops. Icarus is
reported to lose bits behind such a tree with these models unless Q has a
delay, which the simulator in use does not need.

3. Failing inputs
=================

``make check-scan-bad`` makes two broken copies of the netlist in the build
folder and requires both to fail on the chain that was broken. The results
are listed below.

============================================ ===================================================================
Copy                                         Output
============================================ ===================================================================
Flop 294 of chain 5 fed from two flops back  ``SCAN chain 5 clk length 587 compared 606 wrong 311 unknown 0 arrives 586``
Scan input of flop 294 of chain 3 tied low   ``SCAN chain 3 clk length 587 compared 606 wrong 310 unknown 0 arrives -1``
============================================ ===================================================================

Both end in ``check_scan: FAIL, 8 of 9 chains shift correctly``. A missing
netlist or chain list, a chain list that does not cover every scan flop,
and a log without nine chain results also fail.

4. Not checked
==============

Capture with ``scan_en`` low and shift timing are not simulated. Hold and
setup in mode shift are left to the sign-off timing.
