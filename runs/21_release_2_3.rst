.. ============================================================================
.. 21_release_2_3.rst    run 21, link receiver counts and hold, release 2.3
.. ============================================================================

==============================================================
Occupancy processor: run 21, link receiver mends (release 2.3)
==============================================================

Run 21 lays the chip out again from an RTL whose link receiver counts
three cases of the interface description correctly, on the outline, pads,
floorplan and flow of release 2.2 with the SRAM lead bounded at one cell
(release 2.2's open item). The release run was cut from commit
``aaffe41`` in a clean checkout with an empty build folder and an empty
home folder.

1 Faults and mends
==================

**Header-only line 0 that restarts a frame.** In the header's cycle the
restart and the empty line each raised the one length increment, which
went into the closing frame's report, and the close then cleared the
counter, so the new frame reported 0 for its empty line 0. The counter
now opens at 1 where such a header ends a frame.

**Line 0 hold of 33 cycles.** The spacing counter was cleared on the edge
after a frame start and compared with 32, so two frame starts were at
least 33 core cycles apart. Headers that arrived 32.96 core cycles apart
on average (one every 32 link cycles) came 32 edges apart about one time
in 25, each such header waited a cycle, and the link FIFO's backlog grew
until words were lost. The counter now starts at 1. Frame starts 32
cycles apart keep the margins of the parameter's comment: the last stage
loads its settings 31 edges after the switch, and the background store
needs 16 cycles.

**Burst left running by a reset.** After a release the first link edge
only sampled ``link_valid``, and the capture flag that tells the parser
about discarded words was set by the burst's marker write on the edge
after, so a link reset that fell between the two edges counted nothing.
The first released edge now sets the flag. A sweep of the fall time then
showed a second window: where the fall came before the next core edge,
the parser never saw the link domain out of reset and had no reset edge
at which to read the flag (8 of 40 trials). The first released edge that
finds a burst running now also toggles a flop that only the core reset
clears, behind a new core-reset synchronizer on the link clock. The toggle
reaches the parser through a two-flop synchronizer and one more flop, one
stage behind the FIFO's reset flag, and counts one packet where the parser
has not seen the link domain out of reset since its last reset.

**FIFO losses at a link reset.** The overflow count had a fault of the
same kind. The link reset cleared the write side's count, and the read
side ignored it while blocked, so up to three losses just before a link
reset went uncounted (75 of 108 trials of a sweep). The count is now
cleared by the core reset alone and read in every cycle. Every other
hold, count and clear of the RTL was read against the figure that its
document or comment gives, and none starts an edge late or loses an event
at a frame boundary.

The table gives the bench's new tests on the RTL before each mend and
after it. Each fails on the earlier RTL and passes in both simulators.

================================== ========== ============================================ ==========
Test                               Run        Before the mend                              After
================================== ========== ============================================ ==========
header-only line 0 restart         errors     frame 7 ``length_errors`` 0, expected 1      pass
320 restarts, one every 32 link    errors     frame 328 ``fifo_overflows`` 2, expected 0   pass
cycles
starts 32 core cycles apart        frame_gap  fails with the hold cut to 28 cycles or less  pass
burst across a core reset, 53      link_reset 6 trials of 53 (flag mend alone: 4)          pass
link reset falls
held header, FIFO overflowing,     link_reset 4 losses of 6 counted                        pass
cut by a link reset
================================== ========== ============================================ ==========

2 Trials
========

Three layouts ran before the release, each on four threads from an empty
build folder. Utilization counts spare cells, and skew is the own check's
over flops and macro clock pins at the slow corner.

==== =================================================== ======== ======== =======
Row  RTL                                                 Setup    Skew     Util.
==== =================================================== ======== ======== =======
1    release 2.2's with the SRAM lead fix (``79051af``)  +0.453   --       52.06%
2    the first three mends (``bc667be``)                 +0.910   0.644    53.41%
3    every mend (``2bfaf3d``), the release's layout      +0.811   0.567    52.39%
==== =================================================== ======== ======== =======

Row 1 gives trial 14 of run 20 again to the bit, so this machine builds
the same layout from the same inputs. Row 2's synthesis differed by 510
µm² from row 1's, yet its final cell area rose by 19,700 µm², and the core
utilization left the window. Row 3's synthesis differed by 470 µm² the
other way and its layout lies in the window. The release run gave row 3's
layout again, the same GDS to the bit (SHA-256 ``734a94de...``).

3 Release runs
==============

The first release run, from commit ``0d3abd9``, ended in SIGNOFF PASS and
gave row 3's layout, but its own check ``link-reset-gate`` failed with
"unexpected line" on the bench's new summary of the burst trials, whose
53 trials had all passed on the netlist: the check reads only lines that
it knows, and the summary had neither a reset case's form nor a verdict.
Commit ``aaffe41`` gives the line that form, and the second run, from
that commit, is the release. Both runs gave the same GDS and netlist.

4 Figures
=========

The table gives the release run's figures against releases 2.2 (run 20)
and 2.0 (run 18). Sign-off rows are the sign-off command's, the others the
project's own on sign-off's extraction.

==================================== ================= ================= ============== =============
Figure                               Release 2.3       Release 2.2       Release 2.0    Source
==================================== ================= ================= ============== =============
worst setup, func and bist           +0.810 ns         +0.448 ns         +0.683 ns      sign-off
register paths                       +0.834 ns         +0.528 ns         +0.682 ns      final timing
reset-pin bound (``link_rst_n``)     +0.878 ns         +0.448 ns         +0.844 ns      final timing
link inputs                          +0.811 ns         +2.137 ns         +1.541 ns      final timing
shift setup                          +14.467 ns        +14.071 ns        +9.762 ns      final timing
hold, fast corner, every mode        +0.108 ns         +0.119 ns         +0.120 ns      sign-off
core clock latency                   1.872 ns          1.816 ns          2.378 ns       sign-off
link clock latency                   2.357 ns          --                --             sign-off
clock skew, registers, worst mode    1.275 ns          0.510 ns          0.305 ns       sign-off
skew with macro pins, slow and fast  0.567, 0.202 ns   0.717, 0.261 ns   0.320, 0.143   own check
clock-pin slew                       97 ps             104 ps            67 ps          sign-off
hold cells                           922               893               857            hold census
clock cells below the taps           26,419 µm²        28,403 µm²        26,579 µm²     own count
clock power, virus window            9.11 mW           9.39 mW           9.45 mW        sign-off
clock power, workload window         7.58 mW           7.55 mW           7.92 mW        own maps
virus power                          59.66 mW          59.88 mW          60.00 mW       sign-off
IR drop, virus                       0.25%, 0.19%      0.26%, 0.19%      0.28%, 0.20%   sign-off
own maps' worst drop                 0.48%, 0.46%      0.55%, 0.50%      0.80%          own maps
core utilization                     52.39%            52.05%            51.96%         own check
logic cells                          27,177            26,910            26,910         sign-off
coverage, lines and branches         99.2%, 98.5%      99.2%, 98.5%      --             sign-off
mutants, all and control             28/30, 18/20      28/30, 18/20      --             sign-off
DRC, LVS                             0, clean          0, clean          0, clean       sign-off
stricter antenna deck                0 markers         0 markers         0 markers      own run
==================================== ================= ================= ============== =============

The worst setup moved from the reset pin to the link inputs. Each link
data path carries eight delay cells for hold in scan shift, where the
link domain runs on ``core_clk``, and the link clock now arrives about
0.5 ns later than in run 20 (section 6). The hold census counts 494 cells
at SRAM inputs, 256 between the flops of two taps, 3 within one tap, 118
at the input pads, 15 ahead of registers and resets, 36 others and none
on the output port. The timed virus run passes on the release layout:
52.23 mW with the layout's delays against 51.46 mW without (+0.77 mW,
+1.5%); its simulator reports 256 timing-check violations on 82
instances, which only report and were not traced.

5 Stages and times
==================

The table gives the time of each stage of the release run as its log
reports it, on four threads for the layout.

=============================== ===========
Stage                           Time
=============================== ===========
floorplan to detailed placement 21 s
clock distribution              77 s
routing                         293 s
ECO rounds                      106 s and 37 s
GDS                             179 s
sign-off command                about 6,090 s (DRC the longest)
own checks                      about 1,060 s
``make signoff`` in all         7,904 s (132 min), exit 0
``make handoff``                18 s
=============================== ===========

The stricter antenna deck ran on four threads beside the first release
run's sign-off command, on a copy of its GDS (SHA-256 ``734a94de...``),
which the second run gave again. It took 3 h 43 min and read 0 markers in all 31 rules.

6 Open
======

The sign-off command passes, and every own check. Sign-off's clock skew
figure, which counts registers in every mode, reads 1.275 ns, worst in
scan shift, against the specification's 0.7 ns (run 20: 0.510 ns). The
link FIFO's overflow count, now cleared by the core reset's own
synchronizer on the link clock, was placed beside the FIFO's read side,
600 µm east of the rest of the link domain (x of 1,467 to 1,506 µm
against 393 to 888 µm; in trial 14 of run 20 the read side stood by the
link domain instead). The link tree reaches those flops, so every link
flop arrives about 0.5 ns later (2.25 to 2.58 ns at the slow corner,
against 1.75 to 1.91 ns in trial 14), and in shift, where ``core_clk``
clocks the link domain through the clock multiplexer, the link flops
arrive up to 3.11 ns against the core's earliest pin at 1.61 ns (own
script with the macro pins, 1.502 ns; trial 14: 0.685 ns). In func and
bist the own check reads 0.567 ns on the core clock and 0.338 ns on the
link clock. A tree-only trial on the release's placement, with the eight
flops of the overflow count moved beside the FIFO's write pointer and
legalized, read the link tree's latency at 1.458 to 1.564 ns against
1.677 to 1.841 ns without the move (placement parasitics, slow corner).
Keeping the link domain's flops together in placement is therefore the
next step; no routed layout or sign-off was run with it. The other misses stand in
signoff/pending and the README with their best figures.
