=================================================
Sea-Clutter Decorrelator: Ports and Registers
=================================================

The block ``scd`` (top module ``scd_top``) takes noncoherent log video from the
pulse-compression block, one range cell per clock, and delivers 8-bit
clutter-suppressed video with a detection flag to the scan converter. This
document states what is seen at its ports and registers. It is the reference
for the testbench and for chip integration. The arithmetic behind the output
values is defined in *Sea-Clutter Decorrelator: Specification*, section 3.

1. Ports
========

1.1 Port list
-------------

The ports are listed below with the clock that times them. ``W`` is the
parameter ``STAT_COUNT`` (section 4.3).

=================== ====== ===== ========= ============================================
Port                Dir    Bits  Clock     Function
=================== ====== ===== ========= ============================================
clk                 in     1               video clock, 115 MHz or 130 MHz by speed
                                           grade
rst_n               in     1     async     reset of the clk domain, active low
pclk                in     1               APB clock, 50 MHz
presetn             in     1     async     reset of the pclk domain, active low
vid_in_valid        in     1     clk       input video stream
vid_in_ready        out    1     clk
vid_in_header       in     1     clk       beat is a sweep header
vid_in_last         in     1     clk       beat is the last of its sweep
vid_in_data         in     16    clk       log sample, or header word
hist_in_valid       in     1     clk       history from the memory fabric
hist_in_ready       out    1     clk
hist_in_data        in     128   clk       16 previous scans of one cell
hist_out_valid      out    1     clk       history back to the memory fabric
hist_out_ready      in     1     clk
hist_out_data       out    128   clk
vid_out_valid       out    1     clk       output video stream
vid_out_ready       in     1     clk
vid_out_header      out    1     clk
vid_out_last        out    1     clk
vid_out_data        out    16    clk
apb_psel            in     1     pclk      APB slave
apb_penable         in     1     pclk
apb_pwrite          in     1     pclk
apb_paddr           in     12    pclk
apb_pwdata          in     32    pclk
apb_prdata          out    32    pclk
apb_pready          out    1     pclk
apb_pslverr         out    1     pclk
scan_en             in     1     tclk      scan shift enable, 0 in functional mode;
                                           timed on the test clock in capture
test_mode           in     1     static    bypasses the reset synchronizers, 0 in
                                           functional mode
scan_in             in     9     clk, pclk scan chain inputs, bits 7 to 0 in clk, bit 8 in pclk
scan_out            out    9     clk, pclk scan chain outputs
=================== ====== ===== ========= ============================================

1.2 Streams
-----------

The three streams use a valid/ready handshake. A beat transfers on a rising
edge of ``clk`` at which valid and ready are both high. Once a source raises
valid it keeps valid and the beat unchanged until the beat transfers. The
block never makes valid depend on ready, and it drives ``vid_in_ready`` and
``hist_in_ready`` from registers only, without a path from any input port.

While ``vid_out_valid`` or ``hist_out_valid`` is low, the data, header and last
outputs of that stream hold the values of the last beat offered, and are 0
after reset.

1.3 Video input
---------------

A header beat has ``vid_in_header`` high. Its ``vid_in_data[15:14]`` is the
carrier index (0 to 3) and ``vid_in_data[13:0]`` the azimuth. A header opens a
sweep and sets the cell index to 0, unless ``vid_in_last`` is also high, in
which case the sweep is empty and closed at once.

A cell beat has ``vid_in_header`` low and carries a 16-bit unsigned log sample
in ``vid_in_data``. The first cell beat of a sweep is cell 0, and each further
one takes the next index. ``vid_in_last`` high on a cell beat closes the sweep.
A sweep holds at most 1,024 cells (indices 0 to 1,023).

The following beats are framing errors. Each adds one to the FRAME_ERRORS
counter (section 4.5).

====================================== =======================================
Beat                                   Outcome
====================================== =======================================
cell beat with no sweep open           accepted and discarded
cell beat after cell 1,023 of a sweep  accepted and discarded; its last flag
                                       still closes the sweep
header beat while a sweep is open      the open sweep ends; the header opens a
                                       new sweep as usual
====================================== =======================================

A discarded beat produces no output beat and takes and returns no history
word. ``vid_in_last`` is ignored on a cell beat with no sweep open.

1.4 Video output
----------------

Every accepted header beat, and every cell beat that is not discarded, appears
once on the output stream, in the order of acceptance.

=============== ================================ =================================
Output          Header beat                      Cell beat
=============== ================================ =================================
vid_out_header  1                                0
vid_out_last    the input beat's vid_in_last     the input beat's vid_in_last
vid_out_data    the input header word, unchanged bits 7:0 video, bit 8 detection
                                                 flag, bits 15:9 zero
=============== ================================ =================================

The detection flag is 0 on the cell beat that carries ``vid_out_last``,
whatever the video and THRESHOLD, because the chip's scan converter writes its
end-of-sweep marker over that cell. The video and every other bit of that
beat are unchanged. Releases 1.3 and later behave so; releases 1.0 to 1.2 set
the flag on that beat as on any other (*Sea-Clutter Decorrelator:
Specification*, section 11).

1.5 History streams
-------------------

Exactly one history word is taken from ``hist_in`` and one returned on
``hist_out`` for each cell beat that is not discarded, in the order of the
cell beats, and none for a header. Byte k of ``hist_in_data`` (bits 8k+7 to
8k) is the cell's combined value k+1 scans ago. The returned word holds the
cell's new combined value in byte 0 and input byte k in byte k+1, for k from
0 to 14, so the oldest scan is dropped.

Words carry no cell index. The memory fabric must offer them in the order of
the cell beats. ``hist_in_ready`` is high whenever the block's two-word input
buffer has room, outside the reset and initialization periods of section 5,
so the fabric may offer up to two words ahead of the cells that use them.

1.6 Latency and throughput
--------------------------

The latency of a beat is the number of ``clk`` cycles from the edge at which it
transfers on ``vid_in`` to the edge at which its output beat transfers on
``vid_out``. It is the same for header and cell beats. A delay line of 18
registers on raw video, loading at the ``vid_in`` transfer edge, presents a
sample in the same cycle as the block presents its output beat.

With ``vid_out_ready`` and ``hist_out_ready`` high in every cycle and a history
word always offered on ``hist_in``, every beat has a latency of exactly
**18 cycles**, and the block accepts one beat in every cycle except for the
gaps of section 2. The cell's returned history word is then offered from the
edge 10 cycles after its ``vid_in`` transfer and transfers at the next edge.
The word that a cell needs must have transferred on ``hist_in`` by the edge
9 cycles after the cell's ``vid_in`` transfer.

A stall holds the whole pipeline for one cycle. It occurs in a cycle in which
the output buffer of ``vid_out`` or of ``hist_out`` holds two beats, or the
cell that is about to be joined with its history has no word in the input
buffer. A stall delays every beat in flight by one cycle, and a beat's latency
is then more than 18. No beat is lost or reordered by a stall.

2. Input holds
==============

2.1 Conditions
--------------

``vid_in_ready`` is low exactly in the cycles in which one of the following holds:

* the clk domain is in reset, or fetching its configuration or initializing
  the maps (section 5);
* a re-initialization has been requested and has not finished (section 4.4);
* the two-beat input buffer is full, which happens only after a stall;
* the short-sweep interlock of section 2.2 holds the next beat.

2.2 Short-sweep interlock
-------------------------

The maps and the combiner history are read for a cell 2 cycles after the
cell's beat is accepted and written back 8 and 10 cycles after it. A later
beat for the same cell index must therefore be accepted at least 9 cycles
after the earlier one, whatever their carriers. The block predicts the index
of the next beat before it arrives: the next index of the open sweep, or 0
after a header that opened a sweep. With no sweep open there is no
prediction and no hold.

Rule: ``vid_in_ready`` is low while a cell beat with the predicted index waits
in the input buffer or stands in E1 to E7 (*Sea-Clutter Decorrelator:
Specification*, section 4.2). In a cycle without stalls these are the cell
beats accepted at the last 8 edges.

The rule holds the beat whatever it turns out to be, a header or a stray cell
included. It binds only when a sweep of 7 cells or fewer is followed by
another sweep. A beat once accepted is never held inside the block by the
interlock, so its latency stays 18 cycles.

2.3 Gaps for short sweeps
-------------------------

The table shows back-to-back traffic with the source offering a beat in every
cycle, and no stalls. A sweep of n cells (1 to 7) starts with its header at
edge t, so its cells are accepted at edges t+1 to t+n. The next header is
accepted at t+n+1. Its cell 0 is held until edge t+10, 9 edges after cell 0
of the first sweep. Later cells of the second sweep follow without a gap,
because each is 9 edges behind the cell of the same index before it.

=========== ================ ====================== ==========================
Cells n     Next header at   Next sweep's cell 0 at Cycles with ready low
=========== ================ ====================== ==========================
1           t+2              t+10                   7 (before edges t+3..t+9)
2           t+3              t+10                   6
3           t+4              t+10                   5
4           t+5              t+10                   4
5           t+6              t+10                   3
6           t+7              t+10                   2
7           t+8              t+10                   1
8 or more   t+n+1            t+n+2                  0
=========== ================ ====================== ==========================

An empty sweep (a header with ``vid_in_last`` high) accesses no memory. Its
header and the beat after it are held by the rule like any other beat, which
counts the cells of any earlier sweep. For example, 3 cells, an empty sweep and then a
sweep of 2 cells: headers at t, t+4 and t+5, and cell 0 of the third sweep at
t+10.

3. Functional outline
=====================

For each cell beat of carrier k and index i, the block reads the map word of
carrier k, cell i (log mean and log deviation), normalizes the sample to 8
bits, writes back the updated mean and deviation, replaces byte k of the
combiner word of cell i with the normalized value, writes the word back, and
selects a programmed rank of its four bytes as the combined value. The
combined value and the 16 history bytes are ranked together, and a weighted
sum of ``STAT_COUNT`` order statistics gives the video and the detection flag.
The exact arithmetic is in *Sea-Clutter Decorrelator: Specification*,
section 3, and the reference model follows it bit for bit.

4. Registers
============

4.1 Access
----------

The APB slave decodes ``apb_paddr[11:2]``; bits 1:0 are ignored. A read
completes in its first access cycle. A write to a configuration register
completes in its first access cycle, except while a configuration copy is in
progress (section 4.4), when it is held with ``apb_pready`` low until the
copy has finished. A write to a read-only register or to an address not in
the map completes in its first access cycle, also during a copy. A write to
COMMAND holds ``apb_pready`` low until the
command has been carried out in the clk domain and the copy handshake has
returned to idle, 8 or 9 ``pclk`` cycles with ``clk`` at 115 MHz and 7 to 9
with ``clk`` at 130 MHz. The count varies with the phase of the two clocks,
and 7 occurs at 130 MHz only where a ``clk`` edge follows the end of the
setup phase by less than 4 ps in simulation, which in silicon falls within
the synchronizer's resolution window.

``apb_prdata`` holds the data of the last read that completed until the next
read completes, and is 0 after ``presetn``. ``apb_pslverr`` is high in the
completing cycle of a transfer to an address
that is not in the map, of a write to a read-only register, and of a
rejected command. A read of an address not in the map returns 0, which
``apb_prdata`` then holds as the last read's data. A transfer with an error
changes no register. Fields not listed read as 0 and ignore writes. No
transfer completes while the pclk domain is in reset. The pclk domain leaves
reset at the second ``pclk`` edge after ``presetn`` rises, so a transfer
whose setup phase comes at or before that edge completes at the fourth edge
at the earliest.

4.2 Register map
----------------

The registers are listed below by byte offset. Configuration registers are
shadows in the pclk domain: a write changes nothing in the datapath until a
COMMIT.

======== ============== ====== ===================================================
Offset   Name           Access Fields (reset value)
======== ============== ====== ===================================================
0x000    COMMAND        W      bit 0 COMMIT, bit 1 REINIT, bit 2 SNAPSHOT
0x004    STATUS         R      bit 0 COMMIT_PENDING, bit 1 SHADOW_STALE,
                               bit 2 CLK_IN_RESET, bit 3 INIT_BUSY
0x008    PARAMS         R      bits 4:0 STAT_COUNT
0x010    MAP_RATES      RW     bits 3:0 MEAN_RATE (4), bits 7:4 DEV_RATE (4)
0x014    INIT_DEV       RW     bits 15:0 INIT_DEV (0x0100)
0x018    COMB_RANK      RW     bits 1:0 COMB_RANK (1)
0x01C    OUTPUT         RW     bits 4:0 OUT_SHIFT (7), bits 15:8 THRESHOLD (160)
0x020    SWEEPS         R      sweep counter snapshot (0)
0x024    FRAME_ERRORS   R      framing error counter snapshot (0)
0x028    DETECTIONS     R      detection counter snapshot (0)
0x100+4s STAT_s         RW     bits 4:0 RANK_s (min(2s+1, 16)), bits 15:8 WEIGHT_s,
                               two's complement (16); s from 0 to STAT_COUNT-1
======== ============== ====== ===================================================

Reading COMMAND returns 0 without an error.

4.3 Fields
----------

The fields act as follows.

============= =====================================================================
Field         Function
============= =====================================================================
MEAN_RATE     the mean moves by 2^-MEAN_RATE of the difference at each update
DEV_RATE      the deviation moves by 2^-DEV_RATE of its error at each update
INIT_DEV      deviation written into every map word by an initialization
COMB_RANK     rank of the four carriers' values taken as the combined value,
              0 for the smallest
RANK_s        rank (0 for the smallest, 16 the largest) of the value taken as
              statistic s; a rank above 16 gives 0
WEIGHT_s      signed weight of statistic s
OUT_SHIFT     right shift of the weighted sum before saturation
THRESHOLD     the detection flag is set where the video is at least THRESHOLD
STAT_COUNT    the number of weighted statistics, fixed at synthesis (17)
============= =====================================================================

4.4 Commands and the configuration copy
---------------------------------------

A write to COMMAND with at least one bit set starts a copy handshake to the
clk domain. The clk domain copies every configuration register into a staging
set, checks the command and answers. The transfer completes when the
handshake has returned to idle.

================ ==================================================================
Bit              Action in the clk domain
================ ==================================================================
COMMIT           the copied set becomes pending and is applied as described below
REINIT           the maps are initialized again (section 5.3)
SNAPSHOT         the three counters are copied into SWEEPS, FRAME_ERRORS and
                 DETECTIONS, which keep these values until the next SNAPSHOT
================ ==================================================================

A command is rejected, with ``apb_pslverr`` high and none of its actions
carried out, when the clk domain is in reset (STATUS.CLK_IN_RESET), or when
it holds COMMIT while an earlier committed set is still pending
(STATUS.COMMIT_PENDING). A COMMAND write with no bit set does nothing and
completes in its first access cycle, or after the copy of section 5.2 if one
is in progress.

Every sweep is processed with exactly one configuration set. A set
committed by a COMMAND that completed before a header was accepted applies to
that header's whole sweep and to all later sweeps until the next COMMIT. For a
header accepted while the COMMAND transfer is in progress, the order is free:
the sweep uses either the old set or the new one, entirely.

An accepted COMMIT leaves its set pending. While a sweep is open or a beat
accepted on ``vid_in`` has not yet been loaded into stage E16 of the
pipeline, the next header accepted takes the set, and the set stays pending
up to and including the ``clk`` edge that loads this header into E16, the
release edge. That edge is the one at which the header leaves E15, however
long a stall holds it in E15 or earlier. A stall that holds it in E16, E17
or the output buffer comes after the release. Without stalls the release
edge is 16 cycles after the header's ``vid_in`` transfer and 2 cycles
before its ``vid_out`` transfer. With stalls it is at least 16 cycles after
the first and at least 2 before the second. Otherwise, with no sweep open
and every accepted beat past E16, the set is applied at once and is pending
for a few cycles only.

A second COMMIT while a set is pending is rejected, and software retries
it. The request of a COMMAND crosses into the ``clk`` domain through a
two-flop synchronizer, whose first stage loads at the first ``clk`` rising
edge after the ``pclk`` edge that ends the setup phase (``apb_psel`` high and
``apb_penable`` low). The second stage loads at the next ``clk`` edge, and
the command is decided at the edge after that, the third, with the pending
state as it stood before this deciding edge. A COMMIT is therefore rejected
when the release edge is the deciding edge or a later one, and accepted
when the release edge comes before it. Simulation, which has no
metastability, follows this rule exactly.

In silicon the first stage can resolve one edge late when a ``clk`` edge
falls close to the ``pclk`` edge, so the deciding edge lies more than 2 and
at most 4 ``clk`` periods after the end of the setup phase. Seen from the
APB, a COMMIT whose release edge comes at most 2 ``clk`` periods after the
end of its setup phase is accepted, one whose release edge comes more than
4 ``clk`` periods after it is rejected, and in between either answer is
allowed. That window of 2 ``clk`` cycles falls within the first two
``pclk`` cycles of the access phase at both speed grades.

=============================== ==========================================================
COMMIT outcome                  What follows
=============================== ==========================================================
accepted                        the set is pending for the next header while a sweep is
                                open or a beat is short of E16, and is applied at once
                                otherwise
rejected (``apb_pslverr``)      nothing changes in the ``clk`` domain: the pending set is
                                taken and released as before, and the shadow values reach
                                it only with a later COMMIT that is accepted, or with the
                                copy that it fetches after the next ``rst_n`` (section 5.2)
cut short by ``presetn``        the ``clk`` domain keeps the copy if it had answered and
                                discards it otherwise (section 5.4)
=============================== ==========================================================

After a COMMIT cut short by ``presetn``, STATUS.SHADOW_STALE is set in either
case. A kept set that waits for a header reads as STATUS.COMMIT_PENDING once
the status synchronizers have refilled. STATUS does not tell a discarded
copy from a kept set that was applied at once with no traffic, so software
writes the registers again and commits.

Register writes after a COMMIT, even in the next cycle, never reach the set
that it committed. Writes to configuration registers during a copy that the
clk domain started on its own after rst_n (section 5.2) are held until the
copy has finished, so the copy never sees a partly written register.

4.5 Counters
------------

The clk domain counts accepted headers (SWEEPS), framing errors of section 1.3
(FRAME_ERRORS) and output cell beats with the detection flag set (DETECTIONS),
each in 32 bits with wrap-around. The last cell of a sweep therefore never
counts as a detection. A SNAPSHOT copies the three counters, and
the registers read the copy taken by the last SNAPSHOT that completed. The
counters are cleared by ``rst_n``. The copies read 0 after either reset
until the next SNAPSHOT.

4.6 Status
----------

INIT_BUSY is 1 from ``rst_n``, and from a REINIT, until the initialization
ends, the copy after ``rst_n`` and the wait for write-back included.
CLK_IN_RESET is 1 while the clk domain is in reset.
STATUS.COMMIT_PENDING, CLK_IN_RESET and INIT_BUSY come from the clk domain
through synchronizers and lag it by up to three ``pclk`` cycles. After
``presetn`` they read 0 until their synchronizers have refilled, for up to 6
``pclk`` cycles.
SHADOW_STALE is set by ``presetn`` and cleared when a COMMIT (or the copy of
section 5.2) completes. It shows that the shadow registers may differ from
the set in use after a reset of the pclk domain alone. Register writes do
not set it. A ``presetn`` during the clk domain's own copy after ``rst_n`` can
leave it set although the copy was applied, until the next COMMIT.

5. Resets and initialization
============================

5.1 Reset lengths
-----------------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each must be held low for at least
4 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer (80 ns at the
functional clocks), with both clocks running. That length lets the other
domain see the reset through its synchronizer and return its side of the
copy handshake to idle before the reset ends.

5.2 rst_n alone
---------------

While the clk domain is in reset, every beat in its pipeline and buffers is
lost, ``vid_in_ready``, ``hist_in_ready``, ``vid_out_valid`` and
``hist_out_valid`` are low, no sweep is open, the counters are cleared and the
configuration in use returns to the reset values. The pclk domain keeps its
registers, shows STATUS.CLK_IN_RESET, and rejects commands. A COMMAND
transfer in progress when ``rst_n`` is asserted completes with an error, or
without one if the clk domain had already answered (order free).

After release, the clk domain copies the shadow registers on its own (a
COMMIT without an APB transfer), applies them, initializes the maps
(section 5.3), and then raises ``hist_in_ready`` and ``vid_in_ready``.
``rst_n`` restarts both history streams: the fabric must discard the words
that it had offered or that belong to cells lost in the reset, and the first
word transferred after reset belongs to the first cell beat accepted after
reset. If the pclk domain is in reset at the time, the copy waits for it.

5.3 Initialization
------------------

An initialization writes every word of the ten memories: mean 0 and
deviation INIT_DEV in the maps, 0 in every byte of the combiner history. It
takes 512 cycles. After rst_n it runs with the configuration just copied. A
REINIT lowers ``vid_in_ready`` at the fourth ``clk`` edge after its deciding
edge (section 4.4). Beats accepted up to that edge use the old maps. The
initialization starts once every accepted cell has written back its words,
and runs with the configuration in use at that time. A COMMAND with COMMIT
and REINIT whose set is applied at once (section 4.4) applies it before the
initialization, which then writes its INIT_DEV. Beats accepted after it use the
initial values. For a beat accepted while the REINIT transfer is in
progress, the order is free. A REINIT carried out while an initialization is
running or due (after ``rst_n``, or from an earlier REINIT) adds nothing: the
initialization that is running or due stands for it. ``hist_in_ready`` keeps following its buffer during a
re-initialization, and the outputs keep draining. An open sweep stays open,
and its cell index continues.

5.4 presetn alone
-----------------

The pclk domain returns its registers to their reset values, sets
STATUS.SHADOW_STALE, and completes no transfer while in reset. A COMMAND
transfer in progress is abandoned; the clk domain discards a copy that it had
not yet answered, and keeps one that it had (order free). The clk domain
keeps running with its configuration and traffic flows on.

5.5 Both resets
---------------

Both domains return to their reset values. Whichever reset is released
first, the clk domain's own copy of section 5.2 takes place once both are
released, and then the maps are initialized.
