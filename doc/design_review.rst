=======================================
Sea-Clutter Decorrelator: Design Review
=======================================

1. Scope
========

The plan went through a design review before design work, working from the
requirements and the plan alone, and a second set of cases was later raised
from the same documents. Each finding below comes with a concrete failing
case. The table gives the failing case, its severity, the fix now in
*Sea-Clutter Decorrelator: Specification* and *Sea-Clutter Decorrelator:
Ports and Registers*, or the reason for none, and the test or run that covers
it. Test names are runs of the testbench (``+test=NAME``), described in
*Sea-Clutter Decorrelator: Test Plan*.

2. Findings of the first review
===============================

The ten findings of the first review are listed below.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R1   A COMMIT during sweep S of back-to-  serious   The header carries a commit flag; each     commits
     back full sweeps copied at the next            field group loads from the staging set as
     header's decode: the last cells of S           the flagged header reaches it; staging is
     thresholded and weighted with the              locked until the header has loaded the
     new set                                        last group (specification 4.5)
R2   THRESHOLD written again while the    serious   A four-phase copy into the clk-side        shadow
     copy waits for a header; with no               staging set at once; the COMMIT transfer
     video the copy never happens                   is held for the round trip only
                                                    (specification 5)
R3   A toggle handshake left out of phase serious   Four-phase handshake that either reset     resets
     by one reset alone, with odd or even           returns to idle; reset states crossed
     commit counts                                  both ways; COMMIT rejected during clk
                                                    reset; own copy after rst_n; minimum
                                                    lengths (interface 5)
R4   Re-initialization requested as the   serious   Start only with the input buffer and E1    reinit
     last cell is accepted: hangs with              to E9 free of cells; hist_in_ready keeps
     hist_in_ready held, or write-backs             following its buffer (interface 5.3)
     land on initialized words
R5   A 3-cell sweep followed by another   serious   Hold vid_in_ready before acceptance by     short
     carrier's sweep: cell 0 held inside            the predicted index; gaps tabled
     the block, latency 23                          (interface 2.2, 2.3)
R6   A 519-cell sweep followed by another serious   Port A enabled only on the beat's own      half, and the port
     reads and writes word 0 of combiner            bank; an assertion on every macro          collision assertion
     bank 1 in one cycle                                                                       in every run
R7   A compare-exchange sort of 17 values serious   Rank by counting over E11 and E12,         placed timing of
     needs ten layers, about 16 ns                  selection by rank match at E13             E11 to E13 (runs/)
R8   The macro clock lead leaves hold     minor     Hold repair on macro inputs after the      hold table of every
     slack of -0.29 ns (slow) and                   tree, about 240 delay cells                SRAM input after the
     -0.10 ns (fast) on B_DIN                                                                  tree and the ECO;
                                                                                               sign-off slack
R9   The locked cells setting admits 1.5  minor     Not a change of the limits: the setting    cell counts per
     times 60,000                                   is a ceiling; STAT_COUNT is set from the   STAT_COUNT (runs/)
                                                    measured count
R10  The history interfaces have 260      minor     Corrected in the plan                      pin placement check
     pins, not 262                                                                             in CI
==== ==================================== ========= ========================================== ======================

3. Cases of the second review
=============================

Six cases were raised later from the plan. Each held for the plan as it then
stood, and each is fixed in the specification.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
S1   After rst_n in mid-traffic, words    serious   rst_n restarts both history streams by     resets
     offered for lost cells are taken               contract; hist_in_ready stays low until
     during initialization and every                the first initialization ends
     later cell is joined with another              (interface 5.2)
     cell's history
S2   presetn between the copy request     serious   The clk side waits 3 cycles after its      resets, shadow
     and the clk copy makes clk copy                copy and discards it if the request falls
     reset values; APB writes land on               or the pclk reset state rises; writes are
     the copying edge of the fetch                  held during the own copy (specification
                                                    5.2)
S3   19 registers from vid_in to vid_out  serious   The E17 stage loads the vid_out buffer;    every run: latency
     make the transfer-to-transfer                  latency is measured transfer to transfer   on every stall-free
     latency 19, one cell off the                   (interface 1.6)                            beat
     display's raw video delay
S4   A COMMIT in a 40-cycle gap inside an serious   Apply at once only with no sweep open and  commits
     open sweep applied at once: the                the pipeline empty (specification 4.5)
     sweep's two halves use two sets
S5   Statistic ranks loaded when the      serious   A field used to load stage Es loads as     commits
     flagged header reaches E11 change              the flagged header enters E(s-1): ranks
     the last cell of the previous sweep            at E12, weights at E13 (specification
                                                    4.5)
S6   A cell accepted at the edge of a     serious   Start only with the input buffer free of   reinit
     re-initialization request writes               cells; the initialization writes are not
     back over it; a vid_out stall                  qualified by advance, so no word is
     skips words of the initialization              skipped (specification 4.4)
==== ==================================== ========= ========================================== ======================

4. Findings on release 1.1
==========================

Release 1.1 adds spare cells, the test capture mode and a trial of the
chip's grid on the abstract, and its plan was reviewed from the requirements
and the plan alone. The five findings are listed below.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R11  With the reset synchronizers         serious   rst_n and presetn stay inactive through    mode capture in
     bypassed, presetn released in a                shift and capture by the test procedure,   sign-off, with that
     capture cycle that pulses clk                  and capture holds them by case analysis    case analysis
     changes the pclk handshake state               (specification 9.1)
     and is captured by clk's
     synchronizers in the same pulse
R12  An input delay of 10 ns alone also   serious   A window of 0 to 10 ns from the mean       sign-off slack in mode
     sets the minimum, so a scan_en rise            clock arrival, the early end held by the   capture, setup and
     1 ns after the capture edge loads SI           layout's hold repair, the window given to  hold at every scan_en
     in place of D unseen                           the chip (specification 9.1)               load (release 1.2)
R13  60 clusters on a 150 um square grid  minor     A staggered lattice with one cluster per   spare check in CI,
     leave points about 187 um from a               area step, channels cut off by macros      seen to fail with a
     cluster, and 60 clusters of 14 are             given their own clusters (specification    cluster removed
     840 cells, not 700                             10)
R14  A spare flop with a tied clock and   minor     Every spare dont_touch and FIRM, the flop  spare counts on every
     no load is deleted or swapped by a             after the clock tree stage; the flow       stage's database
     clean-up, and no count would show              counts the spares by type at every stage
     the loss before a metal-only change            and stops on a loss
R15  One run of the stricter antenna      minor     make antenna-strict reads the GDS that     make antenna-strict
     deck on a 1.1 GDS does not judge the           make signoff built, for the release and    on the release GDS
     GDS that ships, nor a later metal-             every later change
     only change
==== ==================================== ========= ========================================== ======================

5. Cases found in the release 1.1 work
======================================

Two cases were found while the spare clusters were built, and the plan was
changed for each.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
S7   A cluster with one TIELO and one     minor     Two TIELO and two TIEHI cells in each      sign-off electrical
     TIEHI: the TIELO drives 26 inputs,             cluster, no tie driving more than 8        (fanout) on the
     over the kit's fanout limit of 8               inputs (specification 10.1)                release layout
S8   A cluster placed beside the vid_in   minor     Each input diode fixed on the row site     port check in CI and
     pins: legalization pushes the                  at its pin before the clusters go in       on the final layout,
     vid_in_valid diode 76 um inward,               (specification 7.2, 10.1)                  seen to fail with a
     away from the pin it protects                                                             diode 200 um away
==== ==================================== ========= ========================================== ======================

6. Findings of the release 1.2 and 1.3 review
=============================================

Release 1.2 times test capture on the tester's one clock and fixes the port
buffers at their pins. Release 1.3 is a functional change made in metal only
on the base layers of 1.2. Their plan was reviewed from the requirements and
the plan alone, together with the sign-off results of release 1.1. The five
findings are listed below. R17, R18 and R20 are covered by the metal-only
change of release 1.3 (*Run record: release 1.3 of scd, the metal-only
change*).

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R16  Capture on two asynchronous 40 ns    serious   One test clock, tclk, on both clock ports; sign-off of release
     clocks: scan_en's 10 ns input delay            pclk's tree delayed at its root to clk's   1.2, mode capture
     on clk also reaches pclk's loads, a            mean arrival, and hold repair run under    on one clock, slack
     crossing that the sign-off bound of            capture's constraints (specification 6,    at every corner
     8.695 ns cannot hold                           7.3, 9.1)
R17  An incremental route of the metal-   serious   Only the changed nets are routed, with     sign-off of the
     only change also reroutes                      every other net held as special wiring,    change: frozen check
     neighbouring nets and clock trunks,            and their wiring is spliced into the       (12 nets rerouted,
     shifting leaf arrivals on paths                patched layout (specification 11.3)        clock tree kept) and
     closed to small hold margins                                                              slack at every corner
R18  Every spare is dont_touch, so the    minor     The ECO clears dont_touch on the chosen    the change's edit
     first reconnection of a spare input            spares, reconnects them and sets it again  stage (``make eco``),
     stops the ECO                                                                             which logs each pin
R19  Same-edge hold between the domains   minor     One domain per capture cycle stays the     make domain-hold on
     is closed with 50 ps of uncertainty,           procedure; the integration notes give the  the release 1.2
     while the chip feeds the two clock             smallest inter-domain margin as the        layout
     pins through its own trees, so a               largest pin skew at which both may be
     pclk pin 0.3 ns late fails it                  pulsed, and the scan_en window at the
                                                    block's clock pins
R20  The ECO's frozen check compares      minor     The ECO stops unless the rebuilt final     ``make
     with a rebuild, so a tool update               layout has the checksum recorded at        eco-checksum-bad`` in
     that legalizes one cell a site over            release 1.2                                ``make signoff``: the
     passes while the metal no longer                                                          change stops on a DEF
     fits the released base layers                                                             with one cell moved
==== ==================================== ========= ========================================== ======================

7. Findings of the release 1.4 review
=====================================

Release 1.4 puts the rule of release 1.3 into the RTL, takes back the area
and power that release 1.2 spent, and gives each clock pin an entry buffer.
Its plan was reviewed from the requirements, the plan and the sign-off
results of release 1.3. The six findings are listed below, and each is
covered by a run of *Run record: release 1.4 of scd* or of *Run record:
cell area of release 1.2 against 1.1, by cause*.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R21  1.2 added 25,387 um2 to 1.1, and     serious   All of 1.2's added area attributed cell    the attribution
     hold buffers explain 14,584 um2 of             by cell: setup repair on test-control      table on the 1.3
     it, so removing every added hold               paths that no mode times, and hold         layout (make
     buffer still leaves about                      repair padding ends beyond the margin;     area-attribution);
     626,900 um2 against the 612,052 um2            the flow's constraints time the test       the cell-area goal
     target                                         controls as the modes do, and hold is      of sign-off on the
                                                    repaired to the margin alone               1.4 layout
                                                    (specification 8.4); the target stays
R22  Matching the trees at every corner   serious   pclk stays matched at slow only, its fast  make domain-hold on
     removes pclk's fast-corner lead,               lead kept, and capture's same-edge hold    the 1.4 layout at
     which carries 1.2's smallest same-             between the domains repaired to 0.17 ns    slow, typical and
     edge hold (0.128 ns), leaving about            on global-route estimates (specification   fast
     0.10 ns that the 0.05 ns repair                8.4)
     margin does not restore
R23  The fold rewrites the flag and       serious   Not adopted as a bench edit: the bench is  sign-off's bench,
     counter lines, where sign-off draws            held fixed through the job; a survivor or  coverage and mutants
     mutants, while the bench may not               coverage gap of the new lines is listed    on the 1.4 RTL
     change                                         with its reason (test plan, section 10.4)
R24  A cell's input capacitance is about  minor     The entry buffer is an sg13g2_buf_8, and   make pin-cap on
     16% larger at fast, so an entry                the load of each clock pin is held to      sign-off's parasitics
     buffer can meet 20 fF at slow and              20 fF at slow and at fast on sign-off's    of both corners, and
     miss it at fast                                parasitics                                 make pin-cap-bad
R25  1.4's final DEF checksum is          minor     The checksum stop, held-net routing,       make eco-base and
     recorded for the next metal-only               splice and frozen configuration stay       make
     change while the scripts that use              behind make targets with 1.4's checksum;   eco-checksum-bad in
     it would leave main                            only the 1.3 edit script and patches       make signoff
                                                    leave (specification 11.3)
R26  The tree stage already passes a      minor     From the report of the 1.3 tree the skew   the tree rows and
     buffer list, clustering and skew               target is 0.25 ns, the limit that the      trials C5, C6 and X14
     target, and the records' hold                  report named, and the trees are built      of the release 1.4
     buffer counts of 1.1 and 1.2 do not            without skew on purpose; the buffer list   record; the
     add up                                         and clustering stay, since sg13g2_buf_4    attribution's counts
                                                    leaves cost clock power; the hold buffers
                                                    of 1.1 and 1.2 counted afresh
==== ==================================== ========= ========================================== ======================

8. Findings on the release 2.0 plan
===================================

Release 2.0 adds a 130 MHz grade and signs one layout, built for 130 MHz,
off at both grades. The six findings on its plan are listed below. Each is
covered by *Run record: first run of scd at 130 MHz (run F0)*, by the
release's sign-off, or by its worst-path report (``make endpoint-classes``
and ``make worst-paths`` on sign-off's parasitics).

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R27  One locked limits file moved to      serious   Both limits files locked, one for each     make signoff of the
     130 MHz would leave the 115 MHz                grade, and one layout built for 130 MHz    release commit, with
     grade without a sign-off                       signed off at both, as scd and scd-130     the verdicts of both
                                                    (specification 6.2)
R28  The metal-only scripts kept for 1.4  serious   Released bases: the newest base of a level make eco-base BASE=2.6,
     would rebuild the head, 2.0, and               is the head's build, every other is built  2.0 and 1.4, and make
     stop on its checksum                           from its commit with that commit's own     eco-checksum-bad for
                                                    make (2.0 from 2a140e4, 1.4 from aaf2728), each, in make signoff
                                                    and each DEF is checked against its
                                                    release's SHA-256 (specification 11.3)
R29  vid_in_ready, a combinational output serious   The intake and the buffer control may      the port paths of run
     of the interlock's compares, and the           compute a hazard or a ready a cycle ahead  F0 at global route,
     ready and valid inputs into the skid           from registers; the paths are listed with  and those of the
     buffers' clock gates come near zero            their figures at 130 MHz (integration      release's worst-path
     at 130 MHz, and no RTL fix is                  notes 7): vid_in_ready +0.563 ns,          report
     allowed in the intake                          hist_out_ready +0.550 ns, vid_out_ready
                                                    +0.757 ns, hist_in_valid +0.602 ns; none
                                                    needed a change
R30  The reset bound moves with the clk   minor     Each grade's constraints carry their own   sign-off of both
     period, and the margin of mode shift           crossing and reset bounds of one clk       grades in mode shift
     with it                                        period (specification 5.3, 6)
R31  The worst logic path is E5 to E6,    minor     Stated in the stage budget table: logic    the class table of run
     and E6 to E7 has no room to take               can move back into E4 to E5, not forward   F0: the spine's worst,
     logic                                          (specification 8.2)                        +0.625 ns at global
                                                                                               route, E5 to E6 into
                                                                                               e6_updated_dev
R32  The read margin rests on each        minor     The tree stage adds delay buffers at the   the release's
     macro's own lead, not on the mean:             branch root only while every macro leads   worst-path report: the
     balanced on the mean, the c1 pair              its own read registers by at least         worst read of each
     led its own read registers by                  0.70 ns, and after routing one comes out   macro with its lead
     0.649 ns at 130 MHz                            while any leads by less (specification
                                                    7.3)
==== ==================================== ========= ========================================== ======================

9. Findings on the release 2.1 plan
===================================

Release 2.1 changes the testbench so that it passes at both grades and its
expectations at a crossing follow from the documents at any ratio of clk to
pclk. The seven findings on its plan are listed below. The commits and
resets runs are those of the testbench at both periods (``make
bench-verilator`` at 8.695 ns, ``make bench-130`` at 7.692 ns), described in
*Sea-Clutter Decorrelator: Test Plan*, section 12.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R33  The flagged header stands in E16     minor     One statement in both documents: the set   commits, the step
     while vid_out_ready holds the                  stays pending up to and including the      that stalls the
     pipeline, and a COMMIT arrives; a              edge that loads the flagged header into    flagged header in
     release before the last group loads            E16, however long a stall holds it in E15  E15, E16 and E17
     would mix two sets in one sweep                or earlier (specification 4.5, interface   while a COMMIT
                                                    4.4)                                       arrives
R34  Probes one pclk cycle apart skip the serious   The interface states the synchronizer      commits, the step
     same clk cycles, so a release one              depth and the deciding edge; for each      across the release,
     cycle late would answer every probe            pclk offset the flagged header is also     at both periods
     alike                                          delayed by 0, 1 and 2 clk cycles, and the
                                                    run fails if an edge next to the release
                                                    was not probed
R35  A design fault fixed in metal only   serious   The trace decides the branch: the design   *Run record: release
     would fail the base level under a              answered every COMMIT by the rule, so the  2.1 of scd, the bench
     bench changed in tb/                           fault is the bench's, the base keeps its   at both grades*,
                                                    RTL and the bench changes in tb/           section 2
R36  The rejected second COMMIT still     minor     The flagged header is held in the          commits, at both
     rests on the APB's latency                     pipeline by a stall until the second       periods
                                                    answer is seen
R37  What follows a rejected, accepted    minor     The interface states each outcome in a     commits and resets
     or cut-short COMMIT was stated too             table, with what STATUS shows after a
     simply                                         COMMIT cut short by presetn (interface
                                                    4.4)
R38  CI runs the changed bench at         minor     CI runs the list at 7.692 ns on the RTL    CI (make bench-130)
     8.695 ns only                                  beside the sign-off command's run at
                                                    8.695 ns
R39  Resets placed in each cycle of a     minor     Resets, COMMITs and REINITs are placed     resets, seeds 1 and
     count sized at 115 MHz miss the end            against handshake events seen at the       2, at both periods
     of a transfer at 130 MHz                       ports through to the return to idle, and
                                                    the run reports which transfer cycles
                                                    each reset hit
==== ==================================== ========= ========================================== ======================

10. Findings on the release 2.2 plan
====================================

Release 2.2 adds the derivative scd-w16 on ten 1024x16 two-port macros
beside scd, whose layout stays that of release 2.0. The plan was read with
the requirements, the specification, the interface document and the kit's
views of both macros. The seven findings are listed below. The runs are
recorded in *Run record: release 2.2, the derivative scd-w16*.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R40  The plan named func and shift only   serious   scd-w16 shares scd's capture mode on       sign-off of scd-w16,
     for scd-w16, so a scan pattern                 tclk, with pclk's tree matched to clk's    mode capture; make
     whose scan_en falls just after a               mean arrival, the same-edge hold target    w16-domain-hold; the
     tclk edge, and the same-edge hold              and a capture SDC in the hand-off          capture SDC view
     between the domains, go untimed                (specification 12.7)
R41  81 APB pins and the clk entry in     serious   A band of eight rows under the south row   make w16-ci-floorplan
     one gap 50 to 60 um wide: about 560            holds every south port's buffer and        (port cells within
     sites of port cells against about              diode and both clock entry buffers; a      25 um of their pins)
     400 within reach, and the middle of            soft blockage keeps the placer's logic
     the south edge falls on a macro                out of it (specification 12.5)
R42  A 0.70 ns lead is worth about        minor     Budget restated with the clock lead after  sign-off slack of
     0.55 ns after derate on both                   derate on both branches and the clock      scd-w16; make
     branches, and clock to DOUT grows              slew at the macro pins held to about       w16-endpoint-classes
     by 0.1 ns at 0.6 ns of clock slew              0.2 ns (specification 12.3)                (each macro's read
                                                                                               and lead) and
                                                                                               w16-worst-paths (SRAM
                                                                                               clock slew)
R43  Four reads and three writes a beat   minor     The derivative's own power goal, and the   sign-off power and ir
     take about 23.5 mW of macro power              drop run again over the initialization,    of scd-w16; signoff/
     against 18.0 mW, and the                       when all twenty ports write in every       scd_w16_init.toml
     initialization writes twenty ports             cycle (specification 12.6)
     at once
R44  About 230 nets cross the north row   minor     Each gap is named with its traffic, the    scripts/gap_traffic.py
     through its gaps with no traffic or            gaps carry a density limit of 30%, and     on the final layout;
     density limit given, and advance               advance's tree is recorded from the        the advance record
     fans out up to 4 mm                            routed layout (specification 12.5)
R45  A flow that reads the 130 MHz grade  minor     The derivative's flow reads the 115 MHz    flow settings of
     file chases a read that cannot                 grade file with its own routed repair      scd-w16; scd's final
     close there and upsizes cells                  margin; scd's flow and grade files are     DEF rebuilt unchanged
     elsewhere                                      unchanged (specification 12.3)             in make signoff
R46  A REINIT while vid_out_ready is low  minor     Port A's writes are enabled by the         make side-by-side
     writes cells 0 to 511 and skips 512            initialization alone, and its DIN and BM   (REINITs with
     to 1023 if port A keeps its gating             are zero outside it (specification 12.2)   vid_out_ready held
     by advance                                                                                low); reinit
==== ==================================== ========= ========================================== ======================

11. Findings on the release 2.3 plan
====================================

Release 2.3 adds the level scd-compact, scd's RTL in a smaller 3:2 outline at
60% starting utilization, beside scd, scd-130 and scd-w16, whose layouts
stay as released. The plan was read with the requirements, the
specification and the area of the first synthesis by unit. The five
findings are listed below. The runs are recorded in *Run record: release
2.3, scd in the compact outline*.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R47  The north units do not fit the       serious   Each region is sized from the first        the floorplan's plan
     north spine: the integrator's                  synthesis's area per unit and has a        table and make
     selectors, products and adder tree             density limit; the intake and output       compact-region-report
     alone are about 0.335 mm2 routed,              stage keep to the north strips; the        at placement and
     62% to 86% of the 0.39 mm2 above               spine takes the rest, with the drop        global route; global
     y = 1,000 um before the rank                   judged with the integrator in the 830 um   route (no overflow,
     counts and history buffers                     spine (specification 13.3)                 peak usage); sign-off
                                                                                               ir of scd-compact
R48  60% starting utilization against     serious   60% is the compact level's own target,     make compact-ci-
     the specification's 53%: the CI                53% stays that of scd, scd-130 and         floorplan, whose check
     floorplan check would fail the                 scd-w16, and the check reads each          must also fail at 53%;
     level or check nothing                         level's own figure (specification 13.2)    ci-floorplan and w16-
                                                                                               ci-floorplan at 60%
R49  With the combiner banks pins down    minor     The combiner banks stand pins up (MX)      the trial floorplan
     onto an 80 um channel, the north               under the north strips (specification      (117.79 um of rows);
     strips keep about 78 um of rows,               13.3)                                      the floorplan check
     too few for the intake and the                                                            (lone banks MX)
     port cells
R50  The video pins lie beyond a 685 um   minor     The intake and the vid_in buffer stand in  make compact-worst-
     column, so an intake in the spine              the west strip beside the pins, the        paths and compact-
     adds about 0.4 ns of wire to                   output stage in the east strip             endpoint-classes (video
     vid_in_ready                                   (specification 13.3)                       in interface); the
                                                                                               130 MHz analysis
R51  The die limit of 3,350,000 um2 left  minor     The level is synthesized with scd's        the first synthesis's
     0.55% of headroom, about 0.443 mm2             script and settings and takes its outline  cell area against the
     of synthesized cells                           from that netlist; the limit is            rule; sign-off
                                                    3,360,000 um2 (specification 13.2)         die_area_um2
==== ==================================== ========= ========================================== ======================

12. Findings on the release 2.4 plan
====================================

Release 2.4 builds the compact layout for the 130 MHz grade and signs it off
at both grades, as release 2.0 did for scd, with the RTL, outline, pins,
budgets and every other target of release 2.3. The plan was read with the
requirements, the specification and the 2.3 compact layout timed at
130 MHz. The five findings are listed below. The runs are recorded in *Run
record: release 2.4, scd-compact at the 130 MHz grade*.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R52  e1_cell and e1_valid feed the ready  serious   The macros' clock branch stays as the tree make
     cone and also port A's address and,            builder makes it, and the clock lead comes compact-endpoint-classes
     through advance, its enable on all             from delay in front of the read registers' GRADE=130 at global
     ten macros. A cone fix that pulls              clock gates, so port A and port B keep     route (T4) and the
     them to the west strip's west end              their setup. Every macro's port A and port worst-path record at
     puts u_map_c2_b0's control pins                B inputs are classed with their slack, and 130 MHz
     about 3 mm away, while a larger                the ready cone and the E1 registers are
     macro lead takes 0.2 to 0.4 ns from            left where the placer puts them, since
     the same inputs                                vid_in_ready keeps its margin
                                                    (specification 13.4)
R53  A change on 2.0's wafers that takes  serious   Each base in eco/bases.tcl names its       the bases' grades; the
     a spare near a read leg passes at              grades, make eco-signoff runs the          test change on base
     115 MHz, with about 1 ns more slack,           configuration of each grade of the base    2.0 judged under both
     and is never timed at 130 MHz,                 and eco-own-checks the idle ratio and the  configurations (run
     though those wafers are sold at 130            run list at each, 7.692 ns among them for  E1)
     MHz                                            2.0 (specification 11.3)
R54  The workload is cycle-identical, so  minor     The 115 MHz goal binds; the 130 MHz        power at both grades
     48.00 mW at 115 MHz gives at most              configuration keeps scd-130's goal for the in the release run
     about 54.3 mW at 130 MHz against the           same netlist (specification 13.5)
     goal of 54.9 mW
R55  The plan compared u_map_c2_b1        minor     The loss is 0.60 ns, of which 0.04 ns lies the worst-path
     (+1.071 ns) with scd's worst read, a           in the clock lead and the rest in the read record's read of each
     carrier 1 read; scd's own                      path. Each macro's lead is given early     macro with its leads,
     u_map_c2_b1 keeps +1.674 ns, so the            against late and late against late, and    in both compact
     same macro lost about 0.60 ns                  the map reads are a class that the clock   layouts
                                                    change must not lower
R56  Both combiner banks are MX, so bit   minor     The margin comes from the clock of the     the combiner reads'
     i's two pins stand about 1,515 um              read registers, not from their place; the  legs in the worst-path
     apart, and moving the read register            DOUT repeaters are the repair's            record
     toward one bank lengthens the other
     leg
==== ==================================== ========= ========================================== ======================

13. Findings on the release 2.5 plan
====================================

Release 2.5 builds the derivative's layout for the 130 MHz grade and signs
it off at both grades, as releases 2.0 and 2.4 did for scd and
scd-compact, with the RTL, outline, pins, budgets and every other target of
release 2.2. The plan was read with the requirements, the specification and
the 2.2 layout timed at 130 MHz. The nine findings are listed below. The
runs are recorded in *Run record: release 2.5, scd-w16 at the 130 MHz
grade*.

==== ==================================== ========= ========================================== ======================
ID   Failing case                         Severity  Fix                                        Covered by
==== ==================================== ========= ========================================== ======================
R57  The derivative's flow sized its core serious   The core is fixed at release 2.2's         the first run's
     from the first netlist at 53%, and             2,366.88 by 1,576.26 um in the             floorplan (T0) against
     its chip feed points are fixed. A              derivative's settings; the 130 MHz netlist 2.2's die, and the
     netlist about 1% larger after                  fills 53.04% of it (specification 12.4)    drop at both grades in
     synthesis at 130 MHz moves the core                                                       the release run
     by about 2.4 um, so a feed point
     misses the TopMetal1 straps, a gap
     row can lose a strap of one net, and
     the die no longer matches the
     integration notes
R58  The metal-only targets copy scd's    serious   The metal-only targets take the level's    the test change on
     design description, choose the                 description, top, configuration per grade, 2.0, 2.4-compact and
     configuration by grade alone with              limits, feed and macro names; each level   2.5-w16 at both
     scd's limits and feed, and the test            whose base is sold has a configuration at  grades, the older
     change names scd's macro and a bank            each grade of that base (specification     bases through the
     multiplexer leg. On 2.5-w16 the test           11.3)                                      change stage, and the
     change stops with no such instance,                                                       change's stops on bad
     synthesis of scd_w16_top fails, and                                                       inputs
     sign-off would judge the
     derivative's die against scd's
     smaller die goal
R59  The base checks of 2.0 and           serious   The read-gate delay, the reset tree, the   the three levels
     2.4-compact build from the head's              core and the repair margin are the         rebuilt in a clean
     flow, so a grade written into a                derivative's settings; the shared scripts  clone and their
     stage's output, or a reset tree                act on them only where a level sets them,  SHA-256 compared (run
     added in a shared script, changes              and each shared change is judged by        V1), and the release
     c2171d33... or dafc8cc0... and stops           rebuilding the three levels                run's base checks
     make signoff
R60  53.50 mW times 130/115 is 60.48 mW,  minor     The 130 MHz goal is 60.48 mW, and the 115  power at both grades
     not 60.4                                       MHz goal binds (specification 12.6)        in the release run
R61  The initialization window of 500 to  minor     The 130 MHz drop over the initialization   the initialization
     4,300 ns was set from 115 MHz                  takes its window from its own run's rst_n  drop at 130 MHz
     cycles; at 130 MHz the                         and vid_in_ready (specification 12.6)
     initialization ends sooner and the
     window runs into traffic
R62  The build-grade check was planned on minor     Every layout stage runs at the level's     make build-grade and
     the compact level only, while the              build grade whatever GRADE a report is     build-grade-bad on the
     derivative is the level whose build            given, and a base's make gets no GRADE     compact and derivative
     grade changes, and a base's own make           (specification 6.2)                        builds, and a base
     inherits GRADE from the environment                                                       build with GRADE in
                                                                                               the environment
R63  The read-gate method adds no delay   minor     The macros keep release 2.2's branch with  the first runs'
     at the macros' branch root, so                 its three root delay buffers; the read     classes of port A and
     dropping 2.2's root delay would move           registers take their lead from delay in    port B (T0, T1)
     port A and port B inputs earlier               front of their gates (specification 12.3)
R64  vid_in_ready, the ready inputs, port minor     The first run classes them, and the reset  the first run's
     A and port B and the E4 copies of              chain is reported before the tree replaces endpoint classes and
     the derivative were bounded only by            it                                         make w16-reset-tree on
     the worst slack at 130 MHz, and the                                                       the 2.2 layout
     reset chain's depth came from no
     record
R65  Same-edge hold in capture and the    minor     Only the idle ratio and the drop are run   the derivative's own
     clock pins' load do not depend on              at both grades                             checks
     the grade
==== ==================================== ========= ========================================== ======================
