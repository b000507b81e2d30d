.. ============================================================================
.. 23_release_2_5.rst    run 23, gates at their registers, release 2.5
.. ============================================================================

======================================================================
Occupancy processor: run 23, gates at their registers (release 2.5)
======================================================================

Run 23 lays out release 2.4's RTL again, unchanged, with every clock gate
moved to its registers before the tree, the lead of the SRAM clock pins
bounded, the rib cells of one band spread along the spine, and the
registers that drive the output pads held beside those pads. The release
run was cut from commit ``8ad82f8`` in a clean checkout with an empty build
folder and an empty home folder.

1 Faults
========

Release 2.4 (run 22) met the specification's 0.7 ns of skew in scan
shift, but its layout made two figures worse than release 2.3's and left
one target unmeasured:

- The own skew check read 0.586 ns at the slow corner in func and bist,
  where release 2.3 had read 0.567 ns, and the taps' means scattered from
  1.875 to 2.185 ns. On release 2.4's build::

      skew core_clk func   slow  0.586 ns (limit 0.700)  ok
      skew core_clk bist   slow  0.586 ns (limit 0.700)  ok
      skew core_clk func   fast  0.190 ns (limit 0.700)  ok

- The timed virus run (``make power-timed``) failed, where release 2.3's
  layout passed it::

      BENCH FAIL: out_clk is not core_clk / 4 with two cycles high (last four 0001) (at 572.8 ns)

- The kit's stricter antenna deck had not ended on release 2.4's GDS when
  the release was written up.
- Plan section 5.2 described the link domain's region without the pad
  captures and the spare group, and about 180 µm long; the flow holds both
  in it and builds it 207 µm long.

2 Causes
========

Read from release 2.4's final database at the slow corner on sign-off's
extraction:

- **Clock gates away from their registers.** A clock gate is copied by
  region only where its registers span more than 1,000 µm; every other
  gate stayed where the placer put it, by its enable. The scatter
  accumulator's history gate stood at (2,038, 1,217) µm, 972 µm from the
  centre of its 192 registers at the east end of C2, so its leaf tree ran
  398, 767 and 528 µm of wire through four levels before it branched, and
  its registers were the latest sinks of the chip (2.222 to 2.242 ns). Its
  tap, ``clock_top_tap_53``, held 231 sinks, and its flops' mean rose from
  1.763 ns on the placement estimate, where the balance is made, to 2.185
  ns after routing. Eleven gates stood more than 300 µm from the centre of
  their registers, among them configuration shadow gates up to 1,434 µm
  away (the second latest sinks, 2.184 ns).
- **Output register far from its pad.** The ``out_clk`` register stood in
  C2 at (2,090, 1,795) µm and drove its pad at (2,817, 974) µm over 1,548
  µm through two size-1 buffers. On the typical corner with sign-off's
  extraction the ``out_clk`` pin rises 5.141 ns after the core clock's
  edge at its pad (``out_data[0]`` 3.990 ns), and the timed bench samples
  it 4.854 ns after each rising core edge.
- **Rib cells together.** Ribs 3 to 5 all follow the band of C2, and
  their three ``sg13g2_buf_16`` cells stood on one spot of the spine,
  where sign-off's and the own maps' worst static drop lay.

3 Mends
=======

**Gates at their registers** (commit ``baffd48``). Every clock gate that
is not copied by region moves to the register nearest the centre of its
registers before the taps are placed (plan, section 3.7). The release run
moved 85 gates, by 15,419 µm in all and at most 1,500 µm, and copied 43.

**Lead of the SRAM clock pins bounded** (commit ``baffd48``). With the
gates moved, ``clock_top_tap_38`` got a shallow leaf tree, and the clock
pins of background stores 4 and 6, which the SRAM lead takes one cell up
their leaf, landed on the tap's own net 0.42 ns ahead of the tap's
registers on the placement estimate (0.456 ns after routing, trial A
below). A macro clock pin that leads the mean of its tap's registers by
more than 0.25 ns now gets ``sg13g2_buf_1`` delay cells in front of it,
one at a time and measured again (plan, section 3.7). In the release run
the two stores' pins got two cells each and lead by 0.172 and 0.177 ns on
the estimate. Moving such a pin down to a later net of its tap, tried
first, found no net with room within 150 µm (trial C): the builder fills
its nets to the fanout limit.

**Rib cells spread.** Rib cells whose ribs share a band stand 60 µm apart
along the spine, centred on the band: ribs 3 to 5 at y of 1,786, 1,846 and
1,906 µm, and ribs 0 and 1 at 857 and 917 µm.

**Output stage beside the east pads** (commit ``8ad82f8``). The ten
registers that drive ``out_clk``, ``out_valid`` and ``out_data`` are held
to a region of 40 by 60 µm at the east end of C1, in the middle of the
channel's height, as the plan's floorplan puts the output port by the
east pads (plan, section 5.2). They stand at x of 2,704 to 2,727 µm and
y of 877 to 904 µm; the rest of the port stays at the east end of C2
(centre at 2,061, 1,790 µm). The ``out_clk`` pin now rises 3.747 ns after
the core edge at the typical corner (``out_data[0]`` 3.534 ns), and the
timed virus run passes.

4 Trials
========

Each trial ran on four threads from release 2.3's synthesized netlist,
which release 2.4 and this run share. Skew is the own check's at the slow
corner with the macro clock pins, the same in every mode; setup is the
register paths' on sign-off's extraction.

===== ========================================================= ======== ======== ======== ===========
Trial Change                                                    Skew     Util.    Setup    Mean lat.
===== ========================================================= ======== ======== ======== ===========
--    release 2.4 (run 22)                                      0.586    52.31%   +0.928   1.978
A     gates at their registers, ribs spread, output registers   0.688    52.34%   +0.733   1.907
      in a region over the channel's full height
B     A with the output region 40 by 60 µm in mid-channel       0.688    52.34%   +0.922   1.907
C     B, a pin leading by over 0.25 ns moved to a later net     --       --       --       --
D     B, delay cells in front of such a pin: the release        0.384    51.84%   +0.899   1.889
===== ========================================================= ======== ======== ======== ===========

In A and B the flops spread over 1.779 to 2.118 ns, 0.1 ns less than in
release 2.4, but stores 4 and 6 clocked at 1.462 ns on the tap's own net
set the skew (section 3). A had 536 hold cells and D 470. Trial C was
stopped after the tree stage: a net with room within 150 µm was found for
one of the four pins, and for none once the net had to stay ahead of the
registers. Trial D's
GDS equals the release run's to the bit (``e998d939...``).

5 Release run
=============

The release run from commit ``8ad82f8`` ended in SIGNOFF PASS (29
checks; frozen, rebuilt, levels, faults and record not applicable), every
own check passed, and ``make signoff`` exited 0 after 7,974 s. ``make
handoff`` built every view, and ``make power-timed`` passed on the same
build (BENCH PASS; 52.43 mW with the layout's delays against 51.53 mW
without, +1.7%)::

    PASS  drc          3 of 3 items passed, 6274 s
    SIGNOFF PASS occupancy_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    skew core_clk func   slow  0.384 ns (limit 0.700)  ok
    skew core_clk shift  slow  0.384 ns (limit 0.700)  ok
    skew core_clk bist   slow  0.384 ns (limit 0.700)  ok

The kit's stricter antenna deck read 0 markers in all 31 rules on the
release GDS (``e998d939...``, 3 h 42 min on four threads, started as soon
as the GDS existed) and on release 2.4's GDS (``9b08c2ab...``, 3 h 38
min).

6 Figures
=========

The table gives the release run's figures against releases 2.4 (run 22)
and 2.3 (run 21). Sign-off rows are the sign-off command's, the others the
project's own on sign-off's extraction.

==================================== ================= ================= ============= =============
Figure                               Release 2.5       Release 2.4       Release 2.3   Source
==================================== ================= ================= ============= =============
worst setup, func and bist           +0.899 ns         +0.928 ns         +0.810 ns     sign-off
register paths                       +0.899 ns         +0.928 ns         +0.834 ns     final timing
reset-pin bound (``link_rst_n``)     +1.995 ns         +1.541 ns         +0.878 ns     final timing
link inputs                          +1.696 ns         +1.573 ns         +0.811 ns     final timing
report outputs                       +11.174 ns        +12.962 ns        +11.851 ns    final timing
shift setup                          +12.854 ns        +14.337 ns        +14.467 ns    final timing
hold, fast corner, every mode        +0.053 ns         +0.067 ns         +0.108 ns     sign-off
core clock latency                   1.885 ns          1.978 ns          1.872 ns      sign-off
link clock latency                   1.303 ns          1.253 ns          2.357 ns      sign-off
clock skew, registers, worst mode    0.287 ns          0.415 ns          1.275 ns      sign-off
skew with macro pins, every mode     0.384, 0.148 ns   0.586, 0.190 ns   0.567 (func)  own check
clock-pin slew                       106 ps            93 ps             97 ps         sign-off
hold cells                           470               504               922           hold census
virus power                          59.72 mW          59.60 mW          59.66 mW      sign-off
clock power, virus window            9.34 mW           9.32 mW           9.11 mW       sign-off
IR drop, virus                       0.24%, 0.19%      0.30%, 0.20%      0.25%, 0.19%  sign-off
own maps' worst drop                 0.48%, 0.40%      0.77%, 0.46%      0.48%, 0.46%  own maps
``out_clk`` pin after the core edge  3.747 ns          5.141 ns          --            typ., STA
timed virus run                      passes, +1.7%     fails             passes        own run
core utilization                     51.84%            52.31%            52.39%        own check
logic cells                          27,177            27,177            27,177        sign-off
DRC, LVS                             0, clean          0, clean          0, clean      sign-off
stricter antenna deck                0 markers         0 markers         0 markers     own run
==================================== ================= ================= ============= =============

The interface timing of the release build (``make interface-timing``):
report outputs +11.175 ns of setup and +9.053 ns of hold in func; the
receiver's window at the pins leaves 28.29 ns of setup and 9.04 ns of hold
(release 2.4: 30.09 and 8.36 ns). The hold census counts 358 cells at SRAM
inputs, 86 at the input pads, 26 others, and none between two taps or on
the output port.

7 Stages and times
==================

=============================== ===========
Stage                           Time
=============================== ===========
clock distribution              95 s
routing                         226 s
ECO rounds                      61 s and 15 s
GDS                             140 s
sign-off command                about 6,300 s (DRC the longest)
own checks                      about 1,030 s
``make signoff`` in all         7,974 s, exit 0
=============================== ===========

8 Open
======

The sign-off command passes, and every own check. The plan's skew goal of
0.35 ns is missed at 0.384 ns. The clock budget of 2.221 ns is 0.33 ns
over the measured mean of 1.889 ns, past release 2.4's 0.24 ns, because
the latency fell with the gates at their registers and the budget's leaf
model was not changed (signoff/pending). The integration notes were not
rebuilt from this build.
