.. ============================================================================
.. grid_channels.rst : Metal5 straps that blocked the rail connections
.. ============================================================================

============================================
Run record: grid channels between the macros
============================================

1. Cause
========

The first grid run placed the core's horizontal Metal5 straps, 2.0 um wide
at a 50.4 um pitch, without regard to the rows. Metal5 runs parallel to the
Metal1 rails, so wherever a strap of one net lay over a rail of the other,
the via stack from the rail to TopMetal1 had no room. The generator then
found 80 row bands between the macros whose rails reached no strap, could not
repair them, and stopped the stage. The generator's messages are kept in
``tools/logs/grid_channels.txt``.

2. Fix
======

The core straps were narrowed to 1.2 um and set between the rails: the pitch
is 14 rows (52.92 um) and the offset 1.40 um, so each strap of either net lies
inside one row, with at least 0.58 um to the nearer rail. Every rail now
meets TopMetal1 through its own stack, and the macro grid's Metal5 straps over
the SRAM pins are unchanged.

3. Result
=========

The table below compares the grid stage before and after the change on the
same floorplan.

========================= ======================= =======================
Figure                    Before                  After
========================= ======================= =======================
Core Metal5 straps        2.0 um, 50.4 um pitch   1.2 um, 52.92 um pitch
Unrepaired rail channels  80                      0
Grid stage                stopped                 saved
Grid check, VDD and VSS   not reached             all shapes connected
========================= ======================= =======================

The drop on these straps is not yet analysed; that comes with the static IR
analysis of the routed block.
