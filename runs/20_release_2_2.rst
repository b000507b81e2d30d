.. ============================================================================
.. 20_release_2_2.rst    run 20, the designed clock in its area, release 2.2
.. ============================================================================

=====================================================================
Occupancy processor: run 20, the designed clock in its area (release 2.2)
=====================================================================

Run 20 keeps release 2.1's designed top level of the core clock and takes
its cost back, on release 2.0's outline and from the same RTL (plan,
section 3.7). The behaviour is that of release 2.1 at every pin, and every
mask is new. The release run was cut from commit ``1d6ca1e`` in a clean
checkout with an empty build folder and an empty home folder. A first
release run, from commit ``ddb671e``, failed sign-off's fanout check on one
clock net of nine loads: moving the SRAM clock pins one cell up their leaf
trees had not counted the room on the net above. The move now counts it,
and the second run is the release.

1 Design
========

The pad feeds the root (``sg13g2_buf_16``) at the spine's south end. The
root's net runs up the spine and carries seven rib cells, each rib runs
along the band between macro rows nearest its taps, and each of the 48 tap
cells (``sg13g2_buf_8``) drives the leaf tree of one region. The nets of
the top level are routed on TopMetal1 and TopMetal2 ahead of every other
net, and the rib and tap cells stand where TopMetal2 is free above them.
Regions count the registers and macro pins below their pins, so that they
hold 64 to 192 sinks within 600 µm, and the SRAM clock pins join the
regions. The tree builder makes the leaf trees in two runs, the gated nets
first, with sizes 8 and 16 barred, a skew bound of 0.15 ns and a leaf
slew of 0.18 ns at the slow corner. Each SRAM clock pin then moves one
cell up its leaf tree, or further where a net has no room under the fanout
limit. The taps are balanced by ``sg13g2_buf_1`` delay cells after the
tree (79, 11, 6 and 9 cells in four rounds, tap means 1.627 to 1.728 ns
with derates) and on the global routes (24 cells). The layout holds 2,291
clock cells below the taps with the clock gates (28,403 µm², release 2.1:
54,448 µm²), 57 cells of the top level (1,519 µm²) and 129 delay cells
(936 µm²).

2 Budget and segments
=====================

``flow/clock_budget.py`` computes the budget from the slow-corner Liberty
and the floorplan's wire lengths before the run (doc/clock_budget.txt).
The table compares it with ``make clock-top`` on the release layout, on
sign-off's extraction at the slow corner, rising edge, without derates.

=================== ========== ================== =====================================================
Segment             Budget     Measured           Note
=================== ========== ================== =====================================================
pad                 0.152 ns   0.200 ns           pad to the root's input
root and spine      0.266 ns   0.277 to 0.290 ns  root cell 0.230 ns, spine 0.047 to 0.060 ns
rib                 0.241 ns   0.230 to 0.287 ns  rib cells
delay cells         --         0 to 7 cells       on 46 of 48 taps
tap                 0.227 ns   0.114 to 0.213 ns  tap cells
leaf                1.335 ns   0.206 to 0.845 ns  median 0.581 ns, mean below the tap cell
total               2.221 ns   1.808 ns           mean over 6,592 flops, 1.671 to 2.040 ns
=================== ========== ================== =====================================================

The top level meets its budget: the rib inputs spread by 13 ps once
routed (release 2.1: 0.10 ns), and no net of the top level leaves the top
metals. The total is 0.41 ns under the budget, which misses the 0.1 ns
asked. The leaf model of five size-4 buffers, each into eight loads over
60 µm, reads 1.335 ns, where the leaf trees are built of inverter pairs
over up to eight levels of median fanout 3 to 5 and 27 to 66 µm of wire
(level 1: 188 µm), and the latest tap's leaf measures 0.845 ns. The
delay cells, which the budget leaves out, bring the other taps to the
latest. The SRAM pins arrive at 1.357 to 1.668 ns and the flops at 1.671
to 2.040 ns, a spread of 0.683 ns over both. The taps' means
scatter from 1.733 to 1.904 ns on sign-off's extraction, where the global
routes had read them within 0.104 ns (1.735 to 1.839 ns with derates).

3 Trials
========

Each trial layout changed the one before it for a cause read from its
paths, clock segments or census. Slack is the worst setup at the slow
corner (register paths, and the reset-pin class where it was lower),
arrivals are over flops on sign-off's extraction, the spread is over
flops and SRAM pins, and the utilization counts spare cells. Rows 7 to 13
restarted from a saved placement or routed database, since the settings
are now split by stage.

==== ============================================== ======== ============== ======= ======= ========
Row  Change                                         Setup    Flop arrivals  Spread  Hold    Util.
==== ============================================== ======== ============== ======= ======= ========
1    one builder run over every leaf net, sizes 2   +0.910   1.195-2.459    1.387   2,550   --
     and 4, regions by registers (192/64), SRAMs in
     the regions, top-level nets first
2    two builder runs, sizes 8 and 16 barred,       +0.949   1.850-2.484    0.708   1,589   53.89%
     bound 0.15 ns
3    row 2, ribs along the bands                    +1.012   --             --      1,721   --
4    row 3, rail-end straps                         +0.994   1.833-2.203    0.370   1,851   54.27%
5    row 3, rib and tap cells clear of TopMetal2    --       --             --      --      53.76%
6    row 5, rail-end straps, SRAM lead of one cell  +0.946   1.769-2.107    0.446   919     53.34%
7    row 6, leaf slew 0.15 ns, taps of size 8,      +0.924   1.710-2.083    0.610   900     52.69%
     setup repair on global routes on failing
     paths alone
8    row 7, SRAM lead of two cells                  +0.881   1.702-2.097    0.738   1,543   53.33%
9    row 7, ECO setup aim 0.87 ns                   +0.895   --             --      --      52.69%
10   row 7, failing-path repair after the tree too  +0.901   --             --      --      55.49%
11   row 7, delay cells of size 1                   +0.929   --             --      --      53.07%
12   row 7, leaf slew 0.18 ns                       +0.448   1.665-1.953    0.463   --      52.21%
13   rows 11 and 12                                 +0.653   --             --      --      52.18%
14   release, a full net keeps the SRAM pin on its  +0.453   1.688-2.022    0.479   --      52.06%
     leaf (after the release)
==== ============================================== ======== ============== ======= ======= ========

Row 1's single builder run left the gated branches 0.95 ns behind the
ungated registers of the same tap, since the tree of a tap did not see the
time behind its gates. In row 2 a rib whose cell stood beside a TopMetal2
strap band could not reach the top metals, and the router took 3.4 mm of
it down to Metal5 and Metal4, so its five taps came 0.45 ns late; rows 3
and 4 moved the rib to a band and still lost 3.2 mm, and row 5 put the rib
and tap cells clear of the straps, after which no top-level net left the
top metals. Row 9's ECO aim changed no cell area, and row 10's repair
after the tree left the later stages to make up 22,000 µm². The first
release run gave row 13's layout again, byte for byte in its timing; the
release moves one SRAM pin to another net (section 1) and reads
+0.448 ns and 52.05%. Row 14 ran after the release, on the fix that section
9 names: its own skew check reads 0.503 ns at the slow corner in func, and
the commit after the release holds that fix; no sign-off was run on it.

Tree-only trials on release 2.1's placement, with no routing, found the
cause of release 2.1's size-16 leaf cells. The builder's second run
resized the gated trees from the whole library whatever buffer list it had
(815 ``sg13g2_inv_16`` with sizes 16 left out of the list); with sizes 8
and 16 barred the clock cells took 32,088 µm² against 54,782 µm², and a
skew bound of 0.15 ns held each tap's tree within 0.117 ns at no cost in
area. A root at the middle of the spine, fed by the pad over 1.2 mm of
trunk, saw a 0.97 ns edge and a 0.709 ns arrival at its input, so the
root stays beside the pad.

4 Second placement
==================

The same flow with a placement density of 0.55 in place of 0.62 placed
the same netlist anew. It formed 51 region taps in the same seven bands and
ended with a mean flop arrival of 1.846 ns (first placement 1.808 ns,
budget 2.221 ns), flops from 1.714 to 2.016 ns and a spread of 0.668 ns
over flops and SRAM pins, setup +0.780 ns at the reset-pin class and
+0.892 ns on register paths, 750 hold cells and 52.19%. The latency of the
two placements lies 38 ps apart.

5 Hold census
=============

``flow/hold_census.tcl`` counts the hold cells by the class of the start
and end of their paths, and now by tap: a register path between two flops
of one tap, or of two taps.

=========================================== ============ ============ ============
Class                                       Release 2.2  Release 2.1  Release 2.0
=========================================== ============ ============ ============
logic or register to SRAM inputs            450          714          540
register to register, two taps              311          255          --
register to register, one tap               0            13           39
register to output port                     0            71           69
input pads                                  100          106          101
logic to registers and resets               3            23           3
other                                       29           58           105
total                                       893          1,240        857
=========================================== ============ ============ ============

Release 2.0 had no taps, so its register paths are all counted as one.
The output port's new hold relation freed its hold cells, and the SRAM
inputs took 264 fewer than in release 2.1, whose SRAM taps led by 0.10 ns
behind eight delay cells each. The register paths between taps share
the clock only down to the rib, so the derates act on the taps' cells and
leaf trees, and 311 remain.

6 IR spots and the timed virus run
==================================

**IR spots.** On release 2.1 the own maps read 13.59 mV (1.133%) for the
virus at sign-off's power, and 32 spots above 0.6% lay on pieces of Metal1
rail between stacks or at dead ends. The worst stood at the west core edge
(VDD, 401.7, 911.0 µm), on an 86 µm dead end with no stack to its west,
where four ``sg13g2_inv_16`` at the roots of the divider's gated trees drew
22% each; six more stood at dead ends in the spine, led by size-16 cells
of the leaf trees and by ``clock_top_rib_2`` (91% of its piece on VSS).
The grid stage now puts a 2 µm TopMetal1 strap of the rail's net beside
every rail end farther than 13 µm from a stack, because 13 µm of rail
(3.1 Ω/µm) under the densest 10 µm of cells (80 µA) drops 3.2 mV, half of
the 6.7 mV that the 0.80% target (9.6 mV) leaves for the rails beside the
worst stack node (2.9 mV). Seven straps
went in (west edge, both sides of the spine, the keep-out's west edge and
the east edge), and the grid stage fails if a rail end is still farther
than 13 µm from a via. On release 2.1's placement and clock the straps took
the worst drop to 8.31 mV (0.693%) and cleared every dead-end spot; the
spots that remained lay on two-sided 120 µm spans under size-16 cells.

On run 20 the own maps' worst drop is 6.59 mV (0.549%) on VDD and
6.00 mV (0.500%) on VSS for the virus at sign-off's power (59.88 mW),
5.69 mV (0.474%) for the virus, 5.33 mV (0.444%) for the workload and
5.50 mV (0.458%) for the BIST, and no spot lies above 0.6%. Scaled to
release 2.1's sign-off power (66.07 mW) on a copy of the release layout,
the maps read 7.27 mV (0.606%), and the one spot above 0.6% lay at VDD
(669.6, 1848.4) µm, on a two-sided 116 µm span between stacks (the
nearest 52 µm away), where ``clock_top_tap_33`` (``sg13g2_buf_8``, 34%)
and the first inverter of its tree (27%) draw 79 µA.

**Timed virus run.** With the output port's new hold relation the report
outputs carry no hold cells, so the data reach the pins 6.67 ns after the
core edge at the slow corner (release 2.1: 13.35 ns) and before the
bench's sampling mark at the typical corner. ``make power-timed`` passes on
the release layout (the bench passes the virus run with the layout's
delays), and doc/ir's timed comparison is run 20's: 52.61 mW with delays
against 51.72 mW without (+0.89 mW, +1.7%), of which logic adds 0.53 mW
(+21.8%) and registers 0.40 mW; the clock and the SRAMs do not change.
The simulator's timing checks, which only report, count 181 violations on
41 instances in that run; which instances was not read, since the run
prints only the count.

7 Figures
=========

The table gives the release run's figures against releases 2.1 (run 19),
2.0 (run 18) and 1.2 (run 17). Sign-off rows are the sign-off command's,
the others the project's own on sign-off's extraction.

==================================== ================= ================= ============== ============ =============
Figure                               Release 2.2       Release 2.1       Release 2.0    Release 1.2  Source
==================================== ================= ================= ============== ============ =============
worst setup, func and bist           +0.448 ns         +0.925 ns         +0.683 ns      +0.836 ns    sign-off
register paths                       +0.528 ns         +0.923 ns         +0.682 ns      +0.838 ns    final timing
reset-pin bound (``link_rst_n``)     +0.448 ns         +0.966 ns         +0.844 ns      +1.319 ns    final timing
link inputs                          +2.137 ns         +1.179 ns         +1.541 ns      +1.635 ns    final timing
shift setup                          +14.071 ns        +10.294 ns        +9.762 ns      +10.592 ns   final timing
hold, fast corner, every mode        +0.119 ns         +0.111 ns         +0.120 ns      +0.086 ns    sign-off
clock latency                        1.816 ns          1.940 ns          2.378 ns       1.988 ns     sign-off
clock skew, registers                0.510 ns          0.552 ns          0.305 ns       --           sign-off
skew with macro pins, slow and fast  0.717, 0.261 ns   0.401, 0.239 ns   0.320, 0.143   --           own check
clock-pin slew                       104 ps            52 ps             67 ps          --           sign-off
hold cells                           893               1,240             857            --           hold census
clock cells below the taps           28,403 µm²        54,448 µm²        26,579 µm²     --           own count
clock power, virus window            9.39 mW           15.35 mW          9.45 mW        --           sign-off
clock power, workload window         7.55 mW           11.75 mW          7.92 mW        --           own maps
virus power                          59.88 mW          66.07 mW          60.00 mW       --           sign-off
IR drop, virus                       0.26%, 0.19%      0.29%, 0.22%      0.28%, 0.20%   --           sign-off
own maps' worst drop                 0.55%, 0.50%      1.13%, 1.01%      0.80%          0.61%        own maps
core utilization                     52.05%            55.12%            51.96%         51.08%       own check
DRC, LVS                             0, clean          0 markers, clean  0, clean       0, clean     sign-off
stricter antenna deck                0 markers         0 markers         0 markers      --           own run
==================================== ================= ================= ============== ============ =============

Release 1.2's figures come from its own record; dashes mark figures that
it did not report. Release 2.1's antenna figure was measured during this
job, on its release GDS (section 8).

8 Stages and times
==================

The table gives the time of each stage of the release run as its log
reports it, on four threads for the layout and eight for sign-off.

=============================== ===========
Stage                           Time
=============================== ===========
floorplan to detailed placement 10 s
clock distribution              90 s
routing                         144 s
ECO rounds                      67 s and 21 s
GDS                             87 s
sign-off command                about 4,810 s (DRC the longest)
own checks                      about 650 s
``make signoff`` in all         6,091 s (102 min), exit 2
``make handoff``                13 s
=============================== ===========

The stricter antenna deck ran on four threads beside the sign-off command,
from the moment the GDS existed, on a copy of the release GDS (SHA-256
``a3692d53...``). It took 2 h 29 min and read 0 markers in all 31 rules.
On release 2.1's GDS (``5347866b...``) it also took 2 h 29 min and read 0
markers.

9 Open
======

The sign-off command passes, and every own check but one: the skew over
flops and macro clock pins reads 0.717 ns at the slow corner in func and
bist (0.261 ns fast) against the limit of 0.7 ns, so ``make signoff``
exits 2. The earliest pin is ``u_height_b``'s ``B_BIST_CLK`` at 1.425 ns:
where the net one cell above an SRAM pin had no room under the fanout
limit, the release's fix moved the pin further up, and the latest flop
arrives at 2.143 ns. Leaving such a pin on its leaf bounds the lead at
one cell: trial 14 read 0.503 ns with it (section 3), and the commit after
the release holds the fix, but a further release run and sign-off would
not have finished in this job. The other misses stand in signoff/pending and the README
with their best figures: setup against release 1.2's +0.836 ns (+0.528 ns
on register paths, +0.448 ns at the reset-pin class against the plan's
+1.2 ns), the hold cells (893 against 857), the skew against the plan's
0.35 ns, and the budget (0.41 ns over the measured mean). Not run for this
release: a rebuild of releases 2.1, 2.0 and 1.2, and a look at the
instances behind the simulator's 181 timing-check reports in the timed
run.
