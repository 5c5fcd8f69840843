.. ============================================================================
.. area_attribution.rst : the cell area that release 1.2 adds to 1.1, by cause
.. ============================================================================

==========================================================
Run record: cell area of release 1.2 against 1.1, by cause
==========================================================

1. Runs
=======

``scripts/area_attribution.tcl`` ran in the layout tool, one session a
step, on four threads. It read every stage database of the release 1.2
build, from ``3_pdn`` to ``final``, and those of the release 1.1 build
rebuilt from commit 644104a, and it listed each standard cell with the
stage that inserted it, the repair that did so, and each change of its
master. The hold and setup steps read the final layout of release 1.3,
commit abffde6, which holds the same 36,366 cells with the same masters as
the final database of 1.2, as the script checked. ``make area-attribution``
(``mk/attribution.mk``) runs the same steps into ``reports/attribution``. It was run once more, as a
whole, with ``FLOW_DIR`` at the release 1.2 build, ``BASE_FLOW_DIR`` at the
release 1.1 build, ``ATTR_CHANGE_DB`` at the release 1.3 layout and
``ATTR_SDC_DIR`` at the constraints of commit abffde6, and wrote the same
tables as the steps run one by one.

Cell area here is the area of every standard cell, antenna diodes included,
and of no fill cell and no macro: the area that ``report_design_area``
prints, less the ten SRAMs and the fill. It gives 637,438.64 um2 for 1.2
and 612,051.55 um2 for 1.1, the 637,439 and 612,052 um2 of the release
records, so the difference is 25,387.09 um2.

A cell is inserted at the first stage whose database holds its name. Its
kind follows from its name and stage: ``fanout``, ``load_slew`` and
``max_cap`` buffers are electrical repair, ``rebuffer`` and ``remap`` cells
after placement are setup repair, ``hold`` buffers hold repair. Within one
stage the repair under the flow SDC runs before the repair under capture's
constraints, so the hold buffers of a stage were ordered by the counter in
their names and split by the counts of the stage log (495 and 224 at
``8_timing``, 947 and 866 at ``9_groute``). Cells removed or resized at
``5_repair`` and ``8_timing`` count as setup repair, although the
electrical repair of those stages resized 96 and 39 cells and the tie step
of ``5_repair`` removed 664 buffers, by their logs; the snapshots do not
tell these apart. Resizes at ``9_groute`` come from its two hold repairs
together. A replay of ``8_timing`` with a snapshot after each repair did
not reproduce the stage's database (2,080 setup buffers in the stage, 493
in the replay), so no split rests on a replay.

2. Area by cause
================

The table gives the net area of each kind in the two final databases:
cells inserted, less cells removed, plus the change of every resize. The
rows add up to the cell area of each release exactly.

=============================================== ============ ============ ==========
Kind                                            1.1 (um2)    1.2 (um2)    1.2 - 1.1
=============================================== ============ ============ ==========
Netlist before placement                        504,678.99   504,678.99   0.00
Port buffers and input diodes                   3,933.62     3,933.62     0.00
Spare cells                                     21,511.53    21,511.53    0.00
Scan-out gates                                  81.65        81.65        0.00
Tie cells of the electrical repair              18,260.12    18,260.12    0.00
Electrical repair (slew, load, fanout)          32,379.78    33,005.75    +625.97
Setup repair (buffers, rebuilt logic, sizes)    -1,402.53    9,560.07     +10,962.60
Clock tree                                      20,994.42    20,223.30    -771.12
Hold repair under the flow SDC                  11,447.05    15,837.90    +4,390.85
Hold repair under capture                       0.00         8,549.45     +8,549.45
Resizes of the hold repairs at global route     161.48       1,796.26     +1,634.77
Antenna diodes of the router                    5.44         0.00         -5.44
Total                                           612,051.55   637,438.64   +25,387.09
=============================================== ============ ============ ==========

The rows that differ, by stage, are these.

========== ===================================== ==========
Stage      Kind                                  1.2 - 1.1
                                                 (um2)
========== ===================================== ==========
5_repair   electrical repair                     -36.29
5_repair   setup repair                          -693.10
7_cts      clock tree                            -794.71
8_timing   electrical repair                     +662.26
8_timing   setup repair                          +11,655.71
8_timing   hold repair, flow SDC                 +948.93
8_timing   hold repair, capture                  +1,819.84
9_groute   hold repair, flow SDC                 +751.16
9_groute   hold repair, capture                  +6,729.61
9_groute   resizes of the hold repairs           +1,634.77
10_route   antenna diodes                        -5.44
11_eco     clock tree (macro delay buffer)       +23.59
11_eco     hold repair, flow SDC                 +2,690.76
========== ===================================== ==========

Counted afresh, the final databases hold 2,892 hold buffers of 26,177.70
um2 (1.2) and 1,347 of 11,590.40 um2 (1.1), 14,587.30 um2 more. Hold
repair accounts for 14,575.07 um2 of the difference, setup repair for
10,962.60 um2, and electrical repair, clock tree and antenna diodes
together for -150.59 um2.

3. Hold buffers of release 1.3
==============================

In one session a mode and corner, the hold step loaded the 1.3 layout,
estimated parasitics from placement, read the mode's constraints of commit
abffde6, and
found the worst hold slack at every endpoint that a hold buffer reaches
(2,537 endpoints), first with the buffers and then with all 2,892 taken
out and the estimates renewed. These are placement estimates, not the
sign-off parasitics; with the buffers in place no endpoint had a negative
slack on them. Each buffer is classed by its most critical endpoint: the
path class if the worst path without buffers starts at an input port, or
joins registers of the two clock ports in capture, else the endpoint's pin.
A buffer is needed when that endpoint's slack without buffers is below 0 in
some mode and corner (the constraints' 0.05 ns hold uncertainty is in the
slack), is margin when it lies between 0 and 0.05 ns, and is not needed
when it is at least 0.05 ns in every mode and corner.

===================== ========== ========== ====== ========= ====== ====== ====== ======================
Class                 Stage      Repair     Count  Area      Needed Margin Not    Endpoints below 0
                                                   (um2)                   needed without, func / shift /
                                                                                  capture, slow-fast
===================== ========== ========== ====== ========= ====== ====== ====== ======================
Between the domains   8_timing   capture    160    2,173.82  0      0      160    0-0 / 0-0 / 0-0
Between the domains   9_groute   capture    351    2,991.02  0      47     304    0-0 / 0-0 / 0-0
Input-port path       8_timing   flow SDC   249    3,480.56  128    100    21     80-128 / 80-128 / 28-128
Input-port path       9_groute   flow SDC   125    945.61    41     48     36     23-41 / 23-41 / 6-41
Input-port path       9_groute   capture    11     79.86     0      0      11     0-0 / 0-0 / 0-0
Input-port path       11_eco     flow SDC   13     94.38     11     0      2      6-11 / 6-11 / 3-11
Output port           8_timing   capture    59     457.38    0      0      59     0-0 / 0-0 / 0-0
Output port           9_groute   flow SDC   124    900.24    0      0      124    0-0 / 0-0 / 0-0
Output port           9_groute   capture    267    1,938.42  0      0      267    0-0 / 0-0 / 0-0
Output port           11_eco     flow SDC   1      7.26      0      0      1      0-0 / 0-0 / 0-0
Register D            8_timing   flow SDC   88     932.80    0      4      84     0-0 / 0-0 / 0-0
Register D            8_timing   capture    2      14.52     0      0      2      0-0 / 0-0 / 0-0
Register D            9_groute   flow SDC   219    1,929.33  0      1      218    0-0 / 0-0 / 0-0
Register D            9_groute   capture    98     711.48    0      2      96     0-0 / 0-0 / 0-0
Register D            11_eco     flow SDC   100    726.00    0      2      98     0-0 / 0-0 / 0-0
Scan SI (SCD)         8_timing   flow SDC   127    1,529.75  0      10     117    0-0 / 0-0 / 0-0
Scan SI (SCD)         8_timing   capture    2      14.52     0      0      2      0-0 / 0-0 / 0-0
Scan SI (SCD)         9_groute   flow SDC   436    3,649.87  0      38     398    0-0 / 0-0 / 0-0
Scan SI (SCD)         9_groute   capture    136    989.17    0      4      132    0-0 / 0-0 / 0-0
Scan SI (SCD)         11_eco     flow SDC   212    1,562.71  0      10     202    0-0 / 0-0 / 0-0
SRAM input            5_repair   flow SDC   3      36.30     0      0      3      0-0 / 0-0 / 0-0
SRAM input            8_timing   flow SDC   31     413.76    18     10     3      34-34 / 0-0 / 34-34
SRAM input            8_timing   capture    1      7.26      0      1      0      0-0 / 0-0 / 0-0
SRAM input            9_groute   flow SDC   43     344.84    3      16     24     6-5 / 0-0 / 6-5
SRAM input            9_groute   capture    3      21.78     0      0      3      0-0 / 0-0 / 0-0
SRAM input            11_eco     flow SDC   31     225.06    4      17     10     8-6 / 0-0 / 8-6
===================== ========== ========== ====== ========= ====== ====== ====== ======================

No buffer is classed by a scan-enable or clock-gate endpoint: where those
are a buffer's most critical endpoint, its worst path without buffers starts
at an input port, so they fall under the input-port rows. Of the 2,892 buffers, 205 (2,740.0 um2) are needed, 310
(2,882.1 um2) are margin and 2,377 (20,555.6 um2) are not needed in any
signed-off mode or corner on these estimates. Every needed buffer was
inserted under the flow SDC; none of the 1,090 capture buffers (8,549.4
um2 at insertion, 9,399.2 um2 in the final layout) is needed, 54 of them
only for margin.

4. Setup repair cells
=====================

The setup step took every cell that setup repair inserted and every cell
that it resized at ``5_repair`` and ``8_timing``, found the worst path
through the cell's output under the flow SDC at the slow corner on
placement estimates, and timed the same start, cell and end again under
``constraints/scd_func.sdc``. The same ran on the 1.1 final database. Both
read the constraints of commit abffde6, whose flow SDC times the test
controls as the 1.1 one did. Area is the inserted cell at its first master
plus the resizes of those two stages, so removed cells are not in it and
the totals (14,217.35 and 25,960.91 um2) exceed the net setup area of
section 2.

=========== ================= ======= ====== ========== ====== ========== ==========
Start       End               Func    1.1    1.1 (um2)  1.2    1.2 (um2)  1.2 - 1.1
=========== ================= ======= ====== ========== ====== ========== ==========
scan_en     register SCE      untimed 1,674  7,785.35   2,115  17,502.19  +9,716.84
scan_en     SRAM              untimed 68     319.34     97     883.59     +564.25
scan_en     clock gate        untimed 28     223.20     10     52.61      -170.59
test_mode   reset recovery    untimed 163    1,408.07   322    3,257.35   +1,849.28
test_mode   clock gate        untimed 24     270.31     28     175.98     -94.33
register    register D        timed   610    2,853.98   600    2,997.17   +143.19
register    SRAM              timed   342    1,034.04   334    774.53     -259.51
register    clock gate        timed   16     50.79      24     63.46      +12.67
port        register D        timed   106    179.72     86     206.86     +27.14
register    port              timed   32     56.27      30     41.74      -14.53
others                                7      36.28      8      5.43       -30.85
=========== ================= ======= ====== ========== ====== ========== ==========

In 1.2, 21,871.72 um2 of the 25,960.91 um2 serve paths from ``test_mode``
(3,433.33 um2) or ``scan_en`` (18,438.39 um2), none of them timed by func,
against 10,006.27 um2 in 1.1: +11,865.45 um2. The cells on every other
path class lost 121.89 um2. The test-control growth is larger than the net
setup growth of section 2 because the removals, which have no path, are
not in this table.

The worst setup path from each test control under the flow SDC, at slow on
placement estimates, reads as follows.

========== ======= ========== ========== ========== ==========
Database   Release test_mode  test_mode  scan_en    scan_en
                   to clk     to pclk    to clk     to pclk
                   (ns)       (ns)       (ns)       (ns)
========== ======= ========== ========== ========== ==========
7_cts      1.1     -0.229     -0.138     -0.261     -0.658
7_cts      1.2     -0.837     -0.081     -1.278     -0.159
8_timing   1.1     +0.403     +0.455     +0.423     +0.422
8_timing   1.2     +0.127     +0.450     +0.189     +0.465
final      1.1     +0.403     +0.455     +0.083     +0.140
final      1.3     +0.070     +0.502     -0.080     +0.440
========== ======= ========== ========== ========== ==========

The ``test_mode`` paths end at ``RESET_B`` pins through the reset-bypass
muxes, and the worst ``scan_en`` path to clk at an SRAM enable (``MEN``).
Before the repair of ``8_timing`` both controls missed by 0.6 to 1.0 ns
more on clk's side in 1.2 than in 1.1. The ``test_mode`` buffer
(``rebuffer1438``, sg13g2_buf_16) stands FIRM 3.8 um above the pin row in
1.2 and was 56.7 um above it in 1.1; the two reset-bypass muxes that its
worst paths reach first (``_19617_``, ``_19523_``) stand 200.1 and 206.3 um
from it in 1.2, against 139.5 and 163.4 um in 1.1. The ``scan_en`` buffer
stands at its pin in 1.2, and the first cells of its worst paths are 441.0
to 1,391.9 um from it; in 1.1 a hold buffer stood between the pin and the
port buffer, and this distance was not measured there.

5. Findings
===========

The 25,387.09 um2 split into hold repair, +14,575.07 um2, setup repair,
+10,962.60 um2, and the rest, -150.59 um2. Of the hold growth, 8,549.45 um2
are the capture repairs that 1.2 added, 4,390.85 um2 more buffers under
the flow SDC (2,690.76 um2 of them in the routed repair of ``11_eco``,
which inserted none in 1.1), and 1,634.77 um2 the resizes of the global
route's repairs.

On placement estimates no capture buffer is needed by any signed-off mode
and corner, and neither are the buffers in front of output ports, register
D pins and scan inputs: 2,377 buffers, 20,555.6 um2. The 205 needed ones
serve paths from input ports and SRAM inputs. This rests on estimates, and
they overstate what can be left out: a trial of release 1.4 that left hold
repair to the extracted routed layout alone needed 3,226 buffers there (run
X7 of *Run record: release 1.4*).

The setup growth is on the test controls: the cells whose worst path
starts at ``scan_en`` or ``test_mode`` grew by 11,865.45 um2, and func
times none of those paths, nor does sign-off time ``test_mode`` as a
switching signal in any mode. The flow SDC times both with a 4.0 ns input
delay after clk's mean register arrival, and the 1.2 placement, with the
port buffers at their pins, left them 0.6 to 1.0 ns further from that
budget before the repair.

6. Not done
===========

The hold slacks without buffers rest on placement estimates, not on
sign-off parasitics; the same endpoints with buffers were not compared with
sign-off's slacks. The split between the repairs within a stage rests on
name counters and log counts, and resizes within ``5_repair``,
``8_timing`` and ``9_groute`` are not split between their repairs. Setup
paths were timed at the slow corner only, on placement estimates, and the
capture mode, which times ``scan_en`` in its 0 to 10 ns window, was not
checked on them. The
distance from the ``scan_en`` buffer to the first logic was measured on the
1.3 layout only.
