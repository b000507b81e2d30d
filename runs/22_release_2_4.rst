.. ============================================================================
.. 22_release_2_4.rst    run 22, link domain placement, release 2.4
.. ============================================================================

================================================================
Occupancy processor: run 22, link domain placement (release 2.4)
================================================================

Run 22 lays out release 2.3's RTL again, unchanged, with the link domain
kept together in placement, the link clock multiplexer's tap on the rib
of its own band, and a leaner routed repair round. The release run was
cut from commit ``56d71cb`` in a clean checkout with an empty build folder
and an empty home folder.

1 Fault
=======

Release 2.3 passed ``make signoff`` with sign-off's skew over registers at
1.275 ns, worst in scan shift, against the specification's 0.7 ns. The
own skew check ran in func and bist only, although its script takes the
mode, so nothing failed. Run in shift on release 2.3's layout it reads:

::

    skew core_clk shift  slow  1.502 ns (limit 0.700)  MISS
      earliest 1.612445 at u_core.u_background_model.g_store[6].u_store.u_macro/A_BIST_CLK
      latest   3.114871 at u_core.u_link_receiver.u_fifo.g_entry[10].entry_data[2]$_DFF_P_/CLK
    skew core_clk shift  fast  0.516 ns (limit 0.700)  ok

and exits 1. The check now runs in every mode at both corners (commit
``095b9d6``), so ``make signoff`` fails on release 2.3's layout.

In shift ``core_clk`` reaches the link flops through the core tree's
link tap, the clock multiplexer and the link tree, so every picosecond of
each adds to the skew. Three causes were read from release 2.3's layout:

- The eight flops of the FIFO's overflow count, which the core reset's
  own synchronizer clears from release 2.3, stood beside the FIFO's read
  side at x of 1,465 to 1,507 um, while the rest of the link domain lay
  between 393 and 888 um. The core reset's synchronizer on the link clock
  stood at its east end (873 to 886 um), and the burst toggle inside it
  (458 um). The link tree reached every one, so the link domain's latency
  grew by about 0.5 ns.
- Release 2.3's 53 region taps made ribs of eight, full at the fanout
  limit, and the multiplexer's tap joined the only rib with room, the
  northern one at y = 2,536 um, 660 um from the multiplexer (release 2.2:
  48 taps in ribs of seven, and the tap on the rib of channel C2).
- The link tree hung below the multiplexer spanned the pads, from
  ``link_valid`` at y = 1,317 um to ``link_data[11]`` at 2,637 um, so it
  took four levels and a gate, 1.71 ns below the multiplexer at the slow
  corner, where a core tap's tree takes two or three levels.

2 Mends
=======

**Link domain region.** Every register and clock gate on the link clock,
and the link receiver's spare group, is held to a region at the west end
of channel C2, beside the multiplexer (plan, section 5.2). The region
spans the channel's height and is as long as its cells need at a density
of 0.55, 207 um on this netlist. Other cells stay out of it, so a region
of 500 um, tried first, took 87,000 um2 of C2 from them and raised the
placer's density elsewhere from 59.8% to 62.9%. Where the registers that
capture the pads were left at their pads (trial A), the shift skew still
read 0.914 ns, with 1.26 ns of link tree below the multiplexer at the
slow corner. With them in the region that tree takes 0.70 ns (a leaf cell,
the gate and two cells behind it), every link sink lies within x of 393
to 587 um and y of 1,761 to 1,932 um (the overflow count at 565, the core
reset's synchronizer at 580 and the burst toggle at 438 um), and the
latest sinks in shift are core flops of the scatter accumulator.

**Link tap by height.** The taps and the multiplexer's tap are cut in
order of height into ribs whose counts differ by one at most, so the
multiplexer's tap joins the rib of its band (plan, section 3.7).

**Routed repair round.** With the region, trial B met the skew and the
setup but read 52.57% of core utilization against 52% +- 0.5. Its routed
round spent 527 buffers on 22 setup ends and 228 hold cells on four hold
ends: the hold repair padded every end that met the margin narrowly, and
the buffer count of setup repair moved from 326 to 799 between trials that
differed only in the cells before it (table below). The round's hold repair
now brings the ends under the margin up to it and pads none that meets it
(3 cells), and the buffers at far SRAM inputs are size 1, since each
drives only the stub to its pin (2,017 um2 less over 280 buffers).

**Mode pins' pads.** ``scan_mode`` and ``bist_en`` are held by case
analysis in every mode, so repair never sees their nets. A pad of the two
whose loads lie farther than 300 um now drives them through a buffer
beside it (section 4).

3 Trials
========

Each trial ran on four threads from release 2.3's synthesized netlist.
Skew is the own check's in shift at the slow corner, with the macro clock
pins, and setup the register paths' slack on sign-off's extraction.

===== ======================================================= ======== ======== ======== ===========
Trial Change                                                  Skew     Util.    Setup    Setup bufs
===== ======================================================= ======== ======== ======== ===========
--    release 2.3 (run 21)                                    1.502    52.39%   +0.834   326
A     region for the link registers but the pad captures,     0.914    --       --       --
      link tap by height
B     every link register and gate and the spare group in     0.586    52.57%   +0.905   527
      the region
C     B, routed setup margin 0.86 ns                          --       52.55%   --       510
D     B, setup repair giving slack beyond the margin for area --       52.76%   --       703
E     B, size-1 buffers at far SRAM inputs                    --       52.58%   --       767
F     E, routed setup repair on failing paths' cells alone    --       52.03%   +0.341   0
G     E, setup repair at a fixed price in area                --       52.60%   --       799
H     E, hold repair without padding                          0.587    52.48%   +0.979   767
I     H, a buffer beside the pad of ``bist_en``, the release  0.586    52.31%   +0.928   527
===== ======================================================= ======== ======== ======== ===========

Trials C, D and G were taken back: none cut the setup repair's buffer
count by more than 17, and it follows no setting that was tried. Trial F met the
utilization but left the configuration divider's paths at +0.341 ns,
because only buffering mends the long net of ``period[3]``, whose
register drives 0.43 pF. Trial H keeps release 2.3's setup repair and
drops the hold padding. Trial I adds the buffer of section 4 ahead of
the setup repair, whose buffer count then fell back to trial B's.

4 Release run
=============

The first release run, from commit ``2dc003a``, gave trial H's layout to
the bit. Its sign-off command failed the electrical check, all checks
before it having passed:

::

    FAIL  electrical   25 of 28 items passed, 402 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_bist_en/p2c 1.218 ns (at most 1.2)

The same pin failed in shift and bist. ``bist_en`` is held by case
analysis in every mode, so no repair step sees its net, and the pad drove
2,989 um to the BIST enable synchronizer's first stage, which the placer
had put east of row R5 in the low-activity region (release 2.3: 1,969 um,
within the pad's limit). Commit ``56d71cb`` buffers the net beside the
pad in the routed round wherever its loads lie farther than 300 um (trial
I), and the first run was stopped. The sign-off command's electrical check
alone passed on trial I's layout (28 of 28 items). The second run, from
that commit, is the release. It ended in SIGNOFF PASS (29
checks; frozen, rebuilt, levels, faults and record not applicable), every
own check passed, clock skew in shift included, and ``make signoff``
exited 0. Its layout is trial I's to the bit.

::

    PASS  electrical   28 of 28 items passed, 307 s
    PASS  drc          3 of 3 items passed, 5424 s
    SIGNOFF PASS occupancy_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    skew core_clk shift  slow  0.586 ns (limit 0.700)  ok
    skew core_clk shift  fast  0.190 ns (limit 0.700)  ok

5 Figures
=========

The table gives the release run's figures against releases 2.3 (run 21)
and 2.2 (run 20). Sign-off rows are the sign-off command's, the others the
project's own on sign-off's extraction.

==================================== ================= ================= ============== =============
Figure                               Release 2.4       Release 2.3       Release 2.2    Source
==================================== ================= ================= ============== =============
worst setup, func and bist           +0.928 ns         +0.810 ns         +0.448 ns      sign-off
register paths                       +0.928 ns         +0.834 ns         +0.528 ns      final timing
reset-pin bound (``link_rst_n``)     +1.541 ns         +0.878 ns         +0.448 ns      final timing
link inputs                          +1.573 ns         +0.811 ns         +2.137 ns      final timing
shift setup                          +14.337 ns        +14.467 ns        +14.071 ns     final timing
hold, fast corner, every mode        +0.067 ns         +0.108 ns         +0.119 ns      sign-off
core clock latency                   1.978 ns          1.872 ns          1.816 ns       sign-off
link clock latency                   1.253 ns          2.357 ns          --             sign-off
clock skew, registers, worst mode    0.415 ns          1.275 ns          0.510 ns       sign-off
skew with macro pins, shift          0.586, 0.190 ns   1.502, 0.516 ns   --             own check
skew with macro pins, func and bist  0.586, 0.190 ns   0.567, 0.202 ns   0.717, 0.261   own check
clock-pin slew                       93 ps             97 ps             104 ps         sign-off
hold cells                           504               922               893            hold census
clock cells below the taps           27,370 um2        26,419 um2        28,403 um2     own count
clock power, virus window            9.32 mW           9.11 mW           9.39 mW        sign-off
virus power                          59.60 mW          59.66 mW          59.88 mW       sign-off
IR drop, virus                       0.30%, 0.20%      0.25%, 0.19%      0.26%, 0.19%   sign-off
own maps' worst drop                 0.77%, 0.46%      0.48%, 0.46%      0.55%, 0.50%   own maps
core utilization                     52.31%            52.39%            52.05%         own check
logic cells                          27,177            27,177            26,910         sign-off
coverage, lines and branches         99.2%, 98.5%      99.2%, 98.5%      99.2%, 98.5%   sign-off
mutants, all and control             28/30, 18/20      28/30, 18/20      28/30, 18/20   sign-off
DRC, LVS                             0, clean          0, clean          0, clean       sign-off
stricter antenna deck                not finished      0 markers         0 markers      own run
==================================== ================= ================= ============== =============

The link clock now arrives 1.1 ns earlier, and with it the link inputs
and the reset-pin bound carry fewer delay cells for scan shift's hold
(87 hold cells at the input pads against 118). The hold census counts
373 cells at SRAM inputs, 11 between the flops of two taps, none within
one tap, 87 at the input pads, 13 ahead of registers and resets, 20
others and none on the output port. The core clock is 0.1 ns later than
in release 2.3: the seven ribs now hold seven or eight taps each, three
of them on the band of channel C2, and the taps' means scatter from 1.875
to 2.185 ns. Sign-off's worst drop on VDD, 3.57 mV, lies at
``clock_top_rib_5``, one of the three rib cells that stand together on
the spine at that band. The timed virus run
(``make power-timed``) fails on this layout: with the typical delays
``out_clk`` rises at its pin 5.40 ns after the core edge and falls 4.60
ns after it, on either side of the bench's sampling mark at 4.854 ns, so
the bench reads it high for one sample in four
(``BENCH FAIL: out_clk is not core_clk / 4 with two cycles high (last four
0001)``). Its register drives the pad over 1,548 um through two size-1
buffers, where release 2.3's drove 1,371 um through one and rose 4.70 ns
after the edge. The receiver's window at the pins is met (30.09 ns of
setup, 8.36 ns of hold).

6 Stages and times
==================

The table gives the time of each stage of the release run as its log
reports it, on four threads for the layout.

=============================== ===========
Stage                           Time
=============================== ===========
floorplan to detailed placement 18 s
clock distribution              87 s
routing                         233 s
ECO rounds                      73 s and 21 s
GDS                             131 s
sign-off command                about 5,430 s (DRC the longest)
own checks                      993 s
``make signoff`` in all         7,088 s (118 min), exit 0
``make handoff``                22 s
=============================== ===========

7 Open
======

The sign-off command passes, and every own check. The plan's skew goal of
0.35 ns is missed at 0.586 ns, and its clock budget by 0.24 ns where 0.1
ns is asked (signoff/pending). The three rib cells that share the band
of channel C2 stand together on the spine and carry the worst IR drop of
every window (0.77% in the own maps' scaled virus, within the plan's
0.80%). Spreading them along the spine was not tried. The routed round's
setup repair spends a buffer count that no tried setting bounds, and it
sets how close the utilization comes to its window (52.31% here, 52.60%
in trial G). The timed virus run fails (section 5), and keeping the
output port's registers by the east pads was not tried. The stricter
antenna deck was started on the release GDS (``9b08c2ab...``) beside the
sign-off command and had not finished when this record was written.
