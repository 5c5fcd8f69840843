.. ============================================================================
.. reset_x.rst : four-state reset simulation from an all-X start
.. ============================================================================

=====================================
Run record: reset from X of scd
=====================================

1. Run
======

``make check-xreset`` ran at commit 7096626 on the final layout (flow of
commit ebe8940) with the kit's cell models, in four states and without
timing. No register is initialized, so the netlist and the macro contents
start at X. The resets are X for the first 11 ns, then both are held low
for 80 ns, the minimum of *Sea-Clutter Decorrelator: Ports and Registers*,
section 5.1, while clk runs at 8.695 ns and pclk at 20 ns. Every other input
is held at its idle value: no valid, both output readies high, no APB
transfer, ``scan_en`` and ``test_mode`` at 0.

After release the bench waits for ``vid_in_ready`` and ``hist_in_ready``,
lets STATUS settle for 8 pclk cycles, reads STATUS once and runs 300 more clk
cycles. The simulation took 0.4 s.

2. Control outputs
==================

The six handshake outputs below count as control, because a neighbour acts
on them in every cycle and an unknown value there corrupts its state. They
are sampled on the falling edge of both clocks from release to the end of
the run.

==================== ==========================================
Output               Why it counts
==================== ==========================================
vid_in_ready         the video source advances on it
hist_in_ready        the memory fabric advances on it
hist_out_valid       the memory fabric takes a word on it
vid_out_valid        the scan converter takes a beat on it
apb_pready           ends every APB transfer
apb_pslverr          read by the bus in the completing cycle
==================== ==========================================

The stream outputs (data, header and last) count only under valid, so they
are checked once at the end, where the interface document has them at 0.
``apb_prdata`` is checked in the STATUS read's completing cycle.
``scan_out`` is left out.

3. Results
==========

The run gave the figures in the table below.

================================= =================
Figure                            Value
================================= =================
Samples after release             1,222
Unknown control samples           0
Ready after release               529 clk cycles
STATUS                            0x0, no error
Unknown stream data bits at end   0
================================= =================

The check prints ``FIGURE xreset_unknown_samples 0`` and
``FIGURE xreset_ready_cycles 529``. The 529 cycles are the configuration
copy and the 512 cycles of map initialization.

4. Failing input
================

``make check-xreset-bad`` ties ``RESET_B`` of the intake's
``reinit_wait`` register high in a copy of the netlist. That register holds
its value outside a re-initialization, so it stays X, and the intake's state
turns X with it. The run ends as follows.

::

    check_xreset: RESET_B of \u_intake.reinit_wait$_DFFE_PP0P_ tied inactive
    XRESET samples 2185 unknown 4296 over 1523 clk cycles after release
    XRESET ready after -1 clk cycles
    check_xreset: FAIL, 4296 unknown control outputs in 2185 samples after reset

The first unknown ``vid_in_ready`` and ``hist_in_ready`` show 230 ns after
release. A missing netlist or a log without the sample count, the ready
cycle or the verdict also fails.

5. Not checked
==============

Only one reset order was run, both resets released together between clock
edges. ``rst_n`` or ``presetn`` alone, traffic during reset, and timing are
not covered here.
