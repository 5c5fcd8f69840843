.. ============================================================================
.. early_signoff.rst : first early sign-off runs on the placed layout
.. ============================================================================

==========================================
Run record: early sign-off of the layout
==========================================

1. Technology LEF
=================

The first early run on the placed DEF failed before any check, because the
sign-off command read the layout with the stock flow's copy of the
technology LEF, which lacks the kit's via rule ``viaTop1Array``:

::

  ERROR placement    0 of 1 items passed, 1 s
          error run: openroad exited with 1: [WARNING ODB-0167] error: cannot
          file VIA GENERATE rule in technology (viaTop1Array).

The layout is made with the kit's own technology and cell LEF, whose TopMetal1
pitch and via rules differ from that copy. ``signoff/scd.toml`` now names both
under ``[platform]``, and the run reads the DEF.

2. Ports beyond the interface budgets
=====================================

The second run failed the check ``sdc``, since the locked limits budget only
the five data interfaces:

::

  FAIL  sdc          15 of 23 items passed, 24 s
          fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 6 more:
          no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at
          slow_1p08V_125C)
          fail driver/func: clk, pclk, presetn and 10 more: driven by
          sg13g2_buf_4, and no [[timing.port]] gives its driver

The project's configuration now states the scan ports' budget, 4.0 ns from the
mean clock arrival in both modes, and the buf_4 driver of the clocks, the
resets and the test controls. The specification gives no figure for the scan
ports; 4.0 ns is the value of the constraints and should be stated there.

3. Result
=========

The table below gives the checks of the three runs on the same DEF.

============= ========== ========== ==========
Check         Run 1      Run 2      Run 3
============= ========== ========== ==========
lock          PASS       PASS       PASS
placement     ERROR      N/A        N/A
sdc           ERROR      FAIL       PASS
constrained   ERROR      PASS       PASS
exceptions    ERROR      PASS       PASS
Verdict       FAIL       FAIL       PARTIAL
============= ========== ========== ==========

``constrained`` notes that ``rst_n`` and ``presetn`` are timed by their maximum
delay alone, with no port budget, as the asynchronous resets should be.
