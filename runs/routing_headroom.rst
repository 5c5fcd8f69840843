.. ============================================================================
.. routing_headroom.rst : corridor demand beside the combiner pair
.. ============================================================================

======================================================
Run record: routing headroom in the combiner corridors
======================================================

1. Starting point
=================

The routed layout of commit c1a783e passed sign-off, but its judged global
route read 99% of what detailed routing can fill in the east corridor, the
142 um wide strip between the combiner pair and the carrier 2 and 3 macro
column. Each run below reached the judged global route of stage
``9_groute`` with four threads at ``STAT_COUNT`` 17. The tightest area is the
router's own figure (message GRT-9011, areas of about 29 x 29 um).
``scripts/corridor_nets.py`` splits the guides inside an area by the units
that each net joins. Synthesis flattens the design, so a gate without a unit
in its name takes the units of the named registers that its output reaches.

For the east corridor (x 1,529 to 1,671 um, y 565 to 1,085 um) it gave the
following on the starting layout:

::

  vertical wire 135541 um
      53124 um  39.2%  u_integ
      42252 um  31.2%  u_apb
      13160 um   9.7%  u_apb + u_integ
       9409 um   6.9%  sram

The placer had drawn integrator and APB registers into the corridor, halfway
between the APB pins on the south edge and the integrator in the north band,
so 80% of the corridor's vertical demand was the local wiring of cells
standing in it. The west and east thirds of the north band held almost no
cells.

2. Attempts
===========

The runs are listed in the table below. Attempts 1 to 3 held units to the
planned regions during global placement only (``odb`` regions, removed
before detailed placement so that repair buffers may stand beside the cells
they serve). The flow of attempt 3 is commit fc1d3bd. Attempt 4 and later
run on the 3:2 die of 2,376.00 x 1,583.82 um; the starting layout ran on the
earlier die of 2,372.16 x 1,591.38 um, the same core.

=== =========================================== ======== ============ ====================== ============ ==========
No. Change                                      Overflow Tightest     Where                  Wire length  Setup WNS
                                                (tracks) area                                (um, global  at global
                                                                                             route)       route (ns)
=== =========================================== ======== ============ ====================== ============ ==========
0   starting layout, commit c1a783e             0        99%          east corridor          3,061,485    +0.170
1   intake at the west end of the north band,   6,838    136%         west corridor          4,458,004    +0.034
    integrator east of it, APB south-west
2   north band for intake and integrator,       1,460    111%         foot of the west       about        +0.368
    south spine for APB and map pipeline                              corridor               4,026,000
3   as 2, other cells free to enter the         972      133%         west die edge beside   4,623,900    +0.112
    regions, shared gates left free                                   carrier 1
4   no regions; placement density limit of      0        90%          north band above the   3,027,627    not kept
    20% over both corridors                                           combiner pair
5   as 4, port buffers and input antenna        0        96%          integrator logic       not kept     not kept
    diodes in the placement stage
6   as 5, placement density 0.5 for 0.6         0        92%          integrator logic       3,267,523    +0.323
7   as 6, routability target 0.7 for 0.8        0        99%          integrator logic       3,260,355    +0.261
8   as 6, one site of padding on every cell     10       92%          east column            3,449,531    +0.122
9   as 6, side pins at 9.66 um (23 tracks)      0        90%          integrator logic       3,317,220    +0.316
10  as 9, each diode at its pin in place of     0        86%          mouth of the carrier 3 3,287,113    +0.546
    the first cell of its net                                         channel
=== =========================================== ======== ============ ====================== ============ ==========

Attempts 1 to 3 failed for one reason. The intake controls every stage and
the APB slave holds the configuration of every unit, so holding the intake
to the north band and the APB slave to the south spine made their several
hundred nets cross through the corridors, and spreading the integrator over
the whole band lengthened its own wiring. Wire length grew by 30 to 50% and
the overflow moved to the west corridor:

::

  attempt 2, west corridor, vertical wire 181328 um
      39798 um  21.9%  u_apb + u_intake
      28297 um  15.6%  u_apb + u_integ
      21273 um  11.7%  u_integ

Attempt 4 treats the cause that the starting layout showed: cells standing
in the corridors. A placement blockage with a maximum density of 20% over
each corridor (``flow/floorplan.tcl``) leaves room for the combiner's logic
at the channel ends and for the buffers of long routes, and keeps the
integrator and APB registers out. The corridors then carry only the nets
that cross them. Attempts 5 to 9 added the input diodes and then moved the
remaining hot spot, which lies inside the integrator's rank and select
logic, not in a corridor. A lower routability target (7) and cell padding
(8) made it worse and were dropped.

Attempts 5 to 9 placed each input's diode at the first cell on the port's
net. For clk and pclk that is a register anywhere in the core, so the repair
and tree stages pulled long nets across the die to two diodes. Attempt 10
places every diode at its pin, which removed those nets and lowered the
tightest area to 86%.

3. Result
=========

The flow keeps attempt 10. The demand map of ``make report`` (50 um tiles,
tenths of the open ground's tracks) shows the corridor columns before (left,
starting layout) and after (right, attempt 10), x from 600 to 2,000 um and y
from 550 to 1,100 um. The combiner pair stands between the two corridor
columns.

::

  ..1.211110001112223633......  .0112211110.00011224120000..
  ..1.2.............2622......  ..111.............2412......
  ..1.2.............2632......  ..111.............2412......
  ..1.2.............2643......  ..111.............2412......
  111.311100000.00003642221111  0011111110......002412111000
  3421355655544444333555554322  2232455655443333344336443222
  .0525222111000011136730.....  00326222211111111124341000..
  ..535.............2773......  ..326.............2433......
  ..645.............2663......  ..326.............2433......
  ..645.............2663......  ..326.............2433......
  0053522211100112233552110000  11326211110..0011124332110..

The figures in the table below come from the judged global route of the
starting layout and of attempt 10.

================================== ================= =================
Figure                             Starting layout   Attempt 10
================================== ================= =================
Tightest area (router)             99%, east         86%, mouth of the
                                   corridor          carrier 3 channel
East corridor vertical wire        135,541 um        92,552 um
Busiest 50 um tile (demand map)    79%               72%
Busiest corridor tile              70 to 79%         50 to 59%
Overflow                           0                 0
================================== ================= =================

The corridors now stand at about half of their tracks, and no area of the
judged route is above 90%. A metal-only ECO in the corridors has room. The
sign-off setup slack of the kept layout is given in the run table.

4. Not checked
==============

The attempts were judged at global route. Only attempt 4, attempt 9 and the
kept attempt 10 went through detailed routing and sign-off. The demand map's
capacity is that of open ground, so tiles over macros read low.
