.. ============================================================================
.. 19_release_2_1.rst    run 19, designed clock distribution, release 2.1
.. ============================================================================

=====================================================================
Occupancy processor: run 19, a designed clock (release 2.1)
=====================================================================

Run 19 replaces the clock tree that the tree builder made from the pad
with a clock distribution designed from the floorplan (plan, section
3.7), on release 2.0's outline and from the same RTL. The behaviour is that
of release 2.0, and every mask is new. The release run was cut from commit
``b379420`` in a clean checkout with an empty build folder and an empty
home folder. A first release run, from commit ``94112a8``, was stopped in
its sign-off: Yosys refused its final netlist for sign-off's power and IR
steps, because 59 top-level cells had the names of their nets. The nets
now carry their driver's name with ``_clock``, the floorplan check counts
such names (59 on that layout, 0 on the release), and both runs gave the
same timing.

1 Design
========

The pad feeds one root cell (``sg13g2_buf_16``) at the spine's south end.
The root drives one net up the spine, which carries the rib cells. Each rib
cell drives one net along its band, which carries up to eight tap cells,
and each tap cell stands at the centre of one region of sinks and drives
the leaf tree that the tree builder makes for that region. The sinks are
taken to the nearest of the seven bands between macro rows, and each band
is cut at the median until a region holds at most 128 pins within 600 µm.
Each SRAM has a tap of its own at its clock pins. The release layout has
37 region taps, 14 SRAM taps, a tap for the link clock multiplexer and 7
ribs (doc/clock_top.png). Every way from the pad passes exactly one root,
one rib and one tap cell on TopMetal1 and TopMetal2.

The leaf trees differ in depth with their sinks and clock gates, so the
taps are balanced once the trees stand. A tap earlier than the latest gets
delay cells in front of it, short of the target, in rounds measured again
each time, and the SRAM taps are set 0.10 ns before the latest region tap.
The balance runs on the placement estimate after the tree (164, 33, 10 and
8 cells in four rounds, tap means 1.710 to 1.815 ns with derates) and again
on the global routes (21 cells). The release layout holds 236 delay cells.

2 Budget and segments
=====================

``flow/clock_budget.py`` computes the budget from the slow-corner Liberty
and the floorplan's wire lengths before the run (doc/clock_budget.txt).
The table compares it with ``make clock-top`` on the release layout, on
sign-off's extraction at the slow corner, rising edge, without derates.

=================== ========== ================== =====================================================
Segment             Budget     Measured           Note
=================== ========== ================== =====================================================
pad                 0.152 ns   0.197 ns           pad to the root's input
root and spine      0.266 ns   0.246 to 0.347 ns  root cell 0.182 ns, spine 0.064 to 0.165 ns
rib                 0.265 ns   0.241 to 0.340 ns  rib cells
delay cells         --         0 to 7 cells       0.10 to 0.15 ns each, on 41 of 51 taps
tap                 0.206 ns   about 0.13 ns      tap cells
leaf                0.975 ns   0.126 to 0.893 ns  median 0.653 ns, mean below the tap cell
total               1.863 ns   1.933 ns           mean over 6,592 flops, 1.771 to 2.081 ns
=================== ========== ================== =====================================================

The total is 70 ps over the budget. The spine is not isochronous as
planned: its rib inputs spread by 0.10 ns once routed, against 10 ps in
row 3's layout (section 3), and the rib cells differ by 0.10 ns with their loads.
The leaf trees are shallower than the budget's five cells on most taps,
and the latest taps, whose leaf trees set the target of the balance, are
near it. The SRAM pins arrive at 1.699 to 1.876 ns and the flops at 1.771
to 2.081 ns, so the spread over both is 0.381 ns. The flops alone spread
by 0.31 ns, because the taps' means scatter by 0.255 ns on sign-off's
extraction (1.797 to 2.052 ns) where the global routes had read them
within 0.10 ns (1.793 to 1.895 ns with derates, after 21 more delay cells).

3 Trials
========

Each trial took the whole flow from release 2.0's placement of the same
netlist. Setup is the flow's final timing at the slow corner (worst class;
the reset-pin class where it is lower), latency and spread are ``make
clock-top``'s (mean over flops, and spread over flops and SRAM pins), hold
cells the census of the final layout.

==== ============================================== ======== ========= ======== ======== ======= ========
Row  Change                                         Setup    Reset pin Latency  Spread   Hold    Util.
==== ============================================== ======== ========= ======== ======== ======= ========
1    regions by k-means (56 taps), no balance       +0.517   +2.069    1.587 r  --       --      --
2    k-means, 39 taps, balance after the tree       +0.785   +1.880    1.771 r  0.39 r   --      --
3    bisection, 44 taps, balance on global routes   +0.914   +1.972    1.941    0.370    --      --
4    row 3, a balance on the extraction, lead 0.10  +0.939   +1.963    2.086    0.319    1,899   55.18%
5    row 4, leaf cells up to size 4                 +0.769   --        2.214    0.347    2,007   54.46%
6    row 5, 26 taps of up to 256 pins               +0.587   --        2.123    0.328    1,978   53.85%
7    row 3, leaf cells up to 8, link tree second,   +0.640   +0.640    1.965    0.508    1,255   53.29%
     chains tap by tap
8    bands first, link tree second, chains tap by   +0.923   +0.966    1.933    0.381    1,240   55.12%
     tap, no balance on the extraction (released)
9    row 8, link tree first, lead 0.05              +0.928   +1.359    1.956    0.597    1,594   55.97%
10   row 9, leaf cells up to size 8                 +0.755   +0.821    1.975    0.491    1,555   53.71%
11   row 8, leaf trees on the lower metals          +0.905   +1.149    --       --       1,421   54.85%
==== ============================================== ======== ========= ======== ======== ======= ========

Figures marked r were read on the routed layout before the ECO rounds. Row
8 ran three times, twice as trials and once as the release, and gave the
same figures each time. Sign-off's clocks check read a clock latency of
1.743 ns and a skew of 0.500 ns on row 8's trial and 1.759 and 0.618 ns on
row 9's.

The trials show three things. The ECO round that balanced the taps on the
extraction once more (row 4) tightened the spread but raised the latency
by 0.145 ns, and a version that took delay cells out of late taps left the
means as scattered and added 156 hold cells in the round, so no balance
runs on the extraction. Smaller leaf cells cut the clock cell area
(33,316 µm² in row 5 against 54,448 µm² in row 8) but made the tree 0.1 to
0.3 ns later and the setup worse. Stitching the chains tap by tap took the
scan hold cells from 274 (row 4) to 13 and 11 (rows 7 and 8).

The hold cells rose against release 2.0's 857 because the paths between
the flops of two taps share the clock only down to the rib, so the 5%
derates act on about 0.7 ns of clock at the fast corner that release 2.0's
neighbours shared. On a layout of row 4's flow 884 of the hold cells
between flops sat between two taps and 9 within one. A routed-round setup aim of 0.5 ns
instead of 0.9 ns gave the same count (983 against 979 cells in the
round).

4 Second placement
==================

The same flow with a placement density of 0.55 in place of 0.62 placed
the same netlist anew. It formed 36 region taps in the same seven bands and
ended with a mean flop arrival of 1.898 ns (first placement 1.933 ns,
budget 1.863 ns), flops from 1.738 to 2.095 ns and a spread of 0.416 ns
over flops and SRAM pins, setup +0.505 ns at the reset-pin class and
+0.724 ns on register paths, 1,155 hold cells and 54.47%. The latency of
the two placements lies 35 ps apart and within 0.1 ns of the budget. An
earlier version of the flow (row 4) gave 2.097 ns on this placement and
2.086 ns on the first.

5 Figures
=========

The table gives the release run's figures against releases 2.0 (run 18) and
1.2 (run 17). Sign-off rows are the sign-off command's, the others the
project's own on sign-off's extraction.

==================================== ========================= ============== ============ =============
Figure                               Release 2.1               Release 2.0    Release 1.2  Source
==================================== ========================= ============== ============ =============
worst setup, func and bist           +0.925 ns                 +0.683 ns      +0.836 ns    sign-off
register paths                       +0.923 ns                 +0.682 ns      +0.838 ns    final timing
reset-pin bound (``link_rst_n``)     +0.966 ns                 +0.844 ns      +1.319 ns    final timing
link inputs                          +1.179 ns                 +1.541 ns      +1.635 ns    final timing
shift setup                          +10.294 ns                +9.762 ns      +10.592 ns   final timing
hold, fast corner, every mode        +0.111 ns                 +0.120 ns      +0.086 ns    sign-off
clock latency                        1.940 ns                  2.378 ns       1.988 ns     sign-off
clock skew, registers                0.552 ns                  0.305 ns       --           sign-off
skew with macro pins, slow and fast  0.401 and 0.239 ns        0.320, 0.143   --           own check
clock-pin slew                       52 ps                     67 ps          --           sign-off
hold cells                           1,240                     857            --           hold census
clock cells below the taps           54,448 µm²                26,579 µm²     --           own count
clock power, virus window            15.35 mW                  9.45 mW        --           sign-off
clock power, workload window         11.75 mW                  7.92 mW        --           own maps
virus power                          66.07 mW                  60.00 mW       --           sign-off
IR drop, virus                       0.29% VDD, 0.22% VSS      0.28%, 0.20%   --           sign-off
own maps' worst drop                 1.13% VDD, 1.01% VSS      0.80%          0.61%        own maps
core utilization                     55.12%                    51.96%         51.08%       own check
DRC, LVS                             0 markers, clean          0, clean       0, clean     sign-off
==================================== ========================= ============== ============ =============

Release 1.2's figures come from its own record; dashes mark figures that
it did not report.

6 What release 2.0 left unexplained
===================================

**Timed virus run.** ``make power-timed`` fails in the bench's output-port
check because of the bench's sampling rule. The bench samples the pins on
the falling ``core_clk``, 4.854 ns after each rising edge, and accepts a
port change only in the sample after the second high sample of
``out_clk``. That works only when ``out_clk`` and the data reach the pins
on the same side of that mark. On release 2.0 at the typical corner
``out_clk`` reaches its pin 4.77 ns (rise) and 4.17 ns (fall) after the
core edge, and the data 6.62 to 8.10 ns after it: the pads take 2.03 ns
(rise) into the board's 5 pF, and seven or eight hold cells on each data
path, for the zero-cycle hold check of the output port, take 2.6 to
3.5 ns. At the first failure ``out_clk`` rises at 43,821.807 ns, before
the sample at 43,821.912 ns, and ``out_valid`` at 43,833.541 ns, after the
sample at 43,831.620 ns, so the change is seen one sample late. At the pins
the data changes 11.6 to 13.0 ns after ``out_clk`` rises, which leaves
25.8 ns of setup and 11.6 ns of hold at the receiver. The SDF carries every
cell and interconnect delay (the 40 entries left over go to bond pads that
the netlist does not hold), and release 1.2's layout fails with the same
messages. A diagnostic SDF with the ``out_clk`` pad 0.75 ns slower passes
the bench. The fault lies in the locked bench, so it stays a listed miss.

On release 2.1 the timed run fails in the same way at the same times (the
first at 43,841.3 ns, ten in all). The new tree reaches the port flops
0.27 ns earlier (1.244 against 1.517 ns at the typical corner), so
``out_clk`` reaches its pin 4.41 ns (rise) and 3.82 ns (fall) after the
core edge, still before the mark, and the data 6.57 to 7.84 ns after it,
still after. A pin dump agrees with the timer to within 0.03 ns. The
timed comparison of doc/ir needs a passing timed run, so it stays run
10's. These figures were taken on the layout of the first release run of
this flow, whose timing equals the release's (section 7).

**Own IR maps.** The rise from 0.61% to 0.80% came from one clock buffer
of the earlier tree. ``clkbuf_15_22__f__00930_`` (``sg13g2_buf_16``,
43.3 µA at sign-off's power) stood at the far end of a 57 µm VDD stub of
Metal1 in the spine, east of ``g_store[9]`` (y 2415.42, x 1984.32 to
2041.28), which is fed only from the via stack at x 2041.28, because the
next stack to the west would stand over the SRAM. It was the only load on
the stub and caused 7.23 of the 9.60 mV. The grid, the feed points and the
clock current in the spine (1.076 mA against 1.163 mA in release 1.2) were
unchanged. Without that buffer's current the worst VDD drop of release 2.0
reads 6.81 mV (0.567%) at release 1.2's worst flop. The VSS figure rose the
same way, through ``clkbuf_15_15__f__00930_`` on a stub between
``g_store[7]`` and ``u_count_b``.

On release 2.1 the spine stub of release 2.0 holds only fill cells and
reads 2.62 mV, and release 2.0's VSS spot 4.38 mV. The worst drop moved to
a one-sided stub at the west core edge beside the divider (VDD, 401.71,
910.49 µm), where four inverters of sixteen at the roots of the divider's
gated leaf trees give 11.2 of 13.78 mV; release 2.0 built them from
inverters of one and two, and the spot read 5.49 mV. Three more spots lie
at the dead ends of stubs in the spine, two led by leaf-tree buffers of
sixteen (``clkbuf_1_0__f__01019_``, 60.6 µA) and one by ``clock_top_rib_2``
(7.65 of 10.22 mV on VSS). The leaf trees draw 11.8 mA in the core against
8.7 mA in release 2.0, and the top level 2.4 mA. The new tree therefore
removes release 2.0's hot spot and makes new ones of the same kind, at
larger currents. A via stack at each edge of the spine and at the west
core edge, or a placement rule that keeps clock cells of size 16 within
about 15 µm of a stack, would remove them; neither was tried. These
traces were taken on the first release run's layout, with release 2.0's
scale for the virus at sign-off power.

7 Stages and times
==================

The table gives the time of each stage of the release run as its log
reports it, on four threads for the layout and eight for sign-off.

=============================== ===========
Stage                           Time
=============================== ===========
floorplan to detailed placement 12 s
clock distribution              101 s
routing                         183 s
ECO rounds                      85 s and 25 s
GDS                             101 s
sign-off command                4,812 s (DRC the longest)
own checks                      about 890 s
``make signoff`` in all         6,313 s (105 min), exit 2
``make handoff``                14 s
=============================== ===========

The stages before the tree reran on every trial, because the flow's
settings file is an input of every stage.

8 Open
======

The misses stand in signoff/pending and the README with their best
figures: the utilization (55.12% against 52% +- 0.5, which the outline
cannot follow within the die goal), the hold cells (1,240 against 857),
the skew over flops and macro pins (0.381 ns against 0.35 ns) and the
reset-pin bound (+0.966 ns against +1.2 ns). The own floorplan check fails
on the utilization, so ``make signoff`` exits non-zero although the
sign-off command passes. The timed virus run stays a listed miss in the
locked bench. The kit's stricter antenna deck was started on the first release run's GDS and had not finished when this record was written. Not run for
this release: a rebuild of releases 2.0 and 1.2, and a layout with the via
stacks or the placement rule that the IR traces suggest.
