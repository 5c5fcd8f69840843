.. ============================================================================
.. port_buffers.rst : port buffers fixed at their pins
.. ============================================================================

===========================================
Run record: port buffers at the pins of scd
===========================================

1. Starting point
=================

Every port that switches gets a buffer of its own in the placement stage.
In release 1.1 the buffers stayed movable while the spare clusters went in
as FIRM cells, so legalization at the detailed placement stage pushed the
buffers beside a cluster away from their pins. The new port check
(``scripts/check_ports.tcl``, distance from pin centre to cell centre in x
plus y) read the final layout of release 1.1 as follows:

::

  FAIL 1 of 385 ports without the port buffer: hist_out_ready
  FAIL 14 ports with the port buffer farther than 25.0 um from the pin: apb_paddr[4] 210.6 um,
       apb_paddr[5] 97.2 um, apb_paddr[7] 112.1 um, apb_paddr[9] 105.3 um, apb_prdata[10] 59.7 um,
       apb_prdata[3] 46.6 um, apb_prdata[4] 71.8 um, apb_prdata[5] 109.0 um, apb_prdata[8] 83.0 um,
       hist_in_data[5] 26.6 um, presetn 30.1 um, test_mode 82.8 um, vid_in_header 34.7 um,
       vid_in_valid 177.8 um
  ok   210 ports, each with its input diode
  ok   every input diode within 25.0 um of its pin (at most 19.5 um)

On ``hist_out_ready`` the hold repair had put a delay cell between the pin
and its buffer, so the net from the pin reached the delay cell first. The
18 inputs that the design never reads have no buffer and are not counted.

2. Fix
======

The placement stage now puts each port buffer, and then each input diode,
on the free row sites nearest its pin as soon as they are inserted, before
the spare clusters, and marks them FIRM and dont_touch. The search looks at
every row within 25 um of the pin and takes the free place nearest the pin.
The nets from the pins to the buffers are set dont_touch, so that no repair
puts a cell between a pin and its buffer. The port check runs on the placed
layout in CI and on the final layout in ``make final``, and CI shows it
failing on a copy of the placed layout with the ``vid_in_valid`` buffer
moved 200 um east:

::

  ci-floorplan: a layout with a port buffer 200 um from its pin fails the check, as it must

3. After the fix
================

The port check on the final layout of release 1.2 reads:

::

  ok   385 ports, each with its port buffer
  ok   every port buffer within 25.0 um of its pin (at most 19.8 um)
  ok   210 ports, each with its input diode
  ok   every input diode within 25.0 um of its pin (at most 20.4 um)

The spare check reads ``largest distance 142.9 um, from input6461 to
cluster c076``, within the 150 um reach, so the clusters still cover the
cells near the pins. ``input6461`` is the buffer of ``vid_in_data[9]`` at
its pin on the west edge. The judged global route's tightest area fell from
89% to 86%, and no mode or corner lost more than 0.1 ns of setup or hold
slack (*Run record: release 1.2 of scd*).
