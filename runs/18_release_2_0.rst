.. ============================================================================
.. 18_release_2_0.rst    run 18, derived outline, release 2.0
.. ============================================================================

=====================================================================
Occupancy processor: run 18, a new outline (release 2.0)
=====================================================================

Run 18 lays the chip out anew from release 1.2's RTL on a core outline
derived from the measured cell area, so that the final layout meets the
specification's 52% utilization, which releases 1.0 to 1.2 missed on the
outline frozen at RTL freeze (51.08% in release 1.2). The behaviour is
that of release 1.2, and every mask is new. The release run was cut from
commit ``f2d3f7a`` in a clean checkout with an empty build folder and an
empty home folder.

1 Outline
=========

Macros, halos, the keep-out, the two macro columns and the spine keep
release 1.2's sizes, so the free area changes only with the core's
height, by 8,887 µm² for each row of 3.78 µm taken out (plan, section
5.7). ``flow/outline.py`` predicts the final cell area (spare cells in,
fill cells out) as the placed area times the growth from placement to the
final layout measured on the last outline laid out, and picks the core
height whose free rows give the prediction nearest 52%. Its model of the
rows gives 1,457,410 µm² on release 1.2's outline, the floorplan check's
own figure, and each outline's placement read the model's free area
exactly.

The rows come out of channel C1, the south channel. Run 17's global
routing, binned by region, left 83 overflowing GCells (135 tracks) in C1,
148 (208 tracks) in C2, 13 in band T and 1,757 in the spine. Both channels
take the pins of two macro rows and the same vertical straps with their
via stacks down to Metal1, so the straps do not tell them apart. Band T
carries only R5's pins but is 60 µm high with the north straps above it,
and the spine holds nearly all the overflow. C1 has the most room.

The first derivation took the growth of runs 16 and 17. Its layout grew
more, and each later outline was derived once from the figure that the
layout before it measured, three attempts in all.

======= ========= ====================== ================== ============ ============ ============ ==========
Outline C1 (µm)   Growth from            Predicted          Placed µm²   Tree (µm)    Final µm²    Final
======= ========= ====================== ================== ============ ============ ============ ==========
A       183.66    runs 16/17, x1.0762    52.05%             691,980      160          765,532      53.51%
A       183.66                                                           150          759,971      53.12%
B       195.00    outline A, x1.0983     52.15%             693,424      150          767,246      52.65%
B       195.00                                                           185          752,873      51.66%
C       191.22    outline B, x1.0857     51.98%             694,218      190          754,711      52.10%
C       191.22                                                           193          753,600      52.03%
C       191.22                                                           218          752,591      51.96%
C       191.22                                                           221          760,526      52.50%
======= ========= ====================== ================== ============ ============ ============ ==========

Outline A grew by 9.8% where runs 16 and 17 had grown by 7.6%: 1,318
hold cells against 879, 875 of them at SRAM inputs, and more slew and
fanout buffers (load_slew 1,452 against 1,120, fanout 860 against 366).
The growth follows the tree: a late tree needs hold cells at every input
and SRAM pin that it delays, so the same outline ended between 51.66 and
52.65% with two spacings, and outline C between 51.96 and 52.50% with
four. Outline C with 218 µm is released: 2,351.04 x 2,347.38 µm of core,
1,448,523 µm² of free rows, 47.93% at placement (694,218 µm²) and 51.96%
in the final layout (752,591 µm²). The placement of outline A read
48.37% and that of outline B 47.58%.

2 Clock tree spacing
====================

The tree builder takes a spacing of at least 40 rows (151.2 µm, CTS-0916),
and its depth follows the spacing unevenly. The spacing was chosen again
on each placement by the tree stage's estimate of the latency range at
the slow corner, without derates, and the best were taken through the
whole flow. The estimates in ns were:

========== ======================== ======================== ========================
Spacing    Outline A                Outline B                Outline C
========== ======================== ======================== ========================
152        2.183-2.326              3.152-3.456              3.328-3.589
160        2.847-2.955              2.798-3.091              2.787-3.179
170        2.994-3.112              2.764-2.892              2.854-3.159
180        2.452-2.570              2.659-2.949              2.756-3.068
185                                 2.116-2.349              2.605-2.838
190                                 2.499-2.711              2.127-2.420
193                                                          2.007-2.275
200        2.357-2.470              2.732-2.911              2.242-2.539
210        3.058-3.223              2.978-3.277              2.405-2.715
218                                                          2.313-2.442
220        2.222-2.359              2.899-3.241              2.365-2.491
221                                                          2.308-2.450
240        2.244-2.405              3.516-3.843              3.529-3.811
300        3.186-3.297              2.587-2.947
========== ======================== ======================== ========================

Outline B was also tried at 155 to 320 µm in 39 steps, and outline C at
186 to 224 µm in 16; one step either side of the best moved the range by
up to 0.5 ns. On outline C, four spacings went through the whole flow:

========== ========== ========== ============ ============ ============ ==========
Spacing    Setup      Hold       Latency      Skew, pins   Hold cells   Final
========== ========== ========== ============ ============ ============ ==========
190        +0.782     +0.114     2.289        0.385        955          52.10%
193        +0.912     +0.111     --           0.358        --           52.03%
218        +0.682     +0.120     2.378        0.320        857          51.96%
221        +0.523     +0.115     --           0.247        --           52.50%
========== ========== ========== ============ ============ ============ ==========

Setup and hold are the flow's final timing at the slow and fast corners,
latency is sign-off's clock latency, and the skew is the own check over
flops and the 36 macro clock pins at the slow corner. 190 and 193 µm give
earlier trees and more setup slack, but the macro clock pins arrive early
there and the skew with them exceeds the plan's 0.35 ns. 221 µm misses the
utilization window by 0.004 points. 218 µm meets every target and is
kept.

3 Scan outputs
==============

The RTL gates each scan output with ``scan_mode``, but the core's scan
outputs are constant before the chains exist, so synthesis folds the gates
away and ties the pads. The stitch stage now ends each chain on an
``sg13g2_and2_1`` (``scan_out_gate_0`` to ``_3``) beside its last flop,
with ``scan_mode`` on the other input. On the first layout the tree
stage, which stitches the chains again by clock leaf, reconnected the pads
to the last flops, and ``make scan-out`` failed in func and bist
(``scan_out wrong in 1876 of 2000 cycles``). The tree stage now feeds the
gate, and the floorplan check traces each scan output pad back through
its repeaters to an AND gate with ``scan_mode``; it fails on that first
layout (``0 == 4``) and passes on the release. The link reset flag
(``u_core.u_link_receiver.capture_pending``) is an ordinary scan flop of
the link domain on chain 3, and the chains are 1,700, 1,699, 1,699 and
1,699 flops long.

4 Power grid
============

The grid is drawn from the core's corner and the placed macros, so its
straps and vias over the macro field followed the new outline. The strap
pitch was tried again on outline A's placement with the flow's IR
estimate:

=========== =============== ===============
Pitch (µm)  VDD drop        VSS drop
=========== =============== ===============
120         3.6 mV, 0.30%   2.5 mV, 0.21%
180         5.1 mV, 0.42%   3.9 mV, 0.32%
240         5.7 mV, 0.48%   5.0 mV, 0.41%
=========== =============== ===============

Global routing had no overflow at 120 µm, so a wider pitch would buy no
routing room for 40 to 60% more drop, and 120 µm stays.

5 Against release 1.2
=====================

The table sets release 2.0's figures beside release 1.2's. Path classes
come from the flow's final timing on sign-off's extraction, the rest from
sign-off or the own checks as named.

=================================== ================ ================ =====================
Figure                              Release 1.2      Release 2.0      Source
=================================== ================ ================ =====================
setup, func and bist                +0.836 ns        +0.683 ns        sign-off
register paths, slow                +0.838 ns        +0.682 ns        final timing
link inputs, slow                   +1.635 ns        +1.541 ns        final timing
reset pins, slow                    +1.319 ns        +0.844 ns        final timing
crossings, slow                     +6.354 ns        +5.956 ns        final timing
shift setup, slow                   +10.592 ns       +9.762 ns        final timing
hold, every mode                    +0.086 ns        +0.120 ns        sign-off
hold, func and bist                 +0.110 ns        +0.120 ns        final timing
clock latency                       1.988 ns         2.378 ns         sign-off
clock skew, registers               0.321 ns         0.305 ns         sign-off
skew with macro pins, slow / fast   0.337 / 0.136 ns 0.320 / 0.143 ns own check
hold cells                          879, 9,589 µm²   857, 9,722 µm²   hold census
final cell area                     744,401 µm²      752,591 µm²      floorplan check
utilization                         51.08%           51.96%           floorplan check
virus power                         59.49 mW         60.00 mW         sign-off
IR drop, virus                      0.28%            0.28%            sign-off
IR drop, own maps worst             0.61%            0.80%            own maps
=================================== ================ ================ =====================

The tree of release 2.0 is 0.39 ns later than release 1.2's, so every
input path carries more hold delay, and the setup figures at the reset
pins and in the core fall with it. Every path class stays above the
+0.5 ns target, and the layout needs 22 hold cells fewer.

6 Sign-off
==========

The release run's sign-off ended as below (excerpt, with the longest
checks)::

    PASS  bench        16 of 16 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  slack        63 of 63 items passed, 235 s
    PASS  clocks       21 of 21 items passed, 350 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  lvs          25 of 25 items passed, 2915 s
    PASS  drc          3 of 3 items passed, 4584 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS occupancy_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.683 ns and hold +0.120 ns in every mode, clock
latency 2.378 ns, skew 0.305 ns, clock-pin slew 67 ps, 60.00 mW in the
virus window, IR drop 3.32 mV (0.28%) on VDD and 2.42 mV (0.20%) on VSS,
0 DRC markers, LVS clean, 99.2% of lines and 98.5% of branches covered,
28 of 30 mutants and 18 of 20 control mutants killed, 26,910 logic cells.
Every own check passed, among them the floorplan check on the final
layout at 51.96%, the skew with the macro clock pins (0.320 ns slow,
0.143 ns fast), the scan flush (1,700, 1,699, 1,699 and 1,699 flops), the
scan outputs in every mode, the BIST in 51,240 cycles, the 48 link reset
cases and the own IR maps (worst 0.80%, virus at sign-off's power). The
kit's stricter antenna deck read 0 markers in all 31 rules on the release
GDS (SHA-256 ``ff0340e6...``). ``make signoff`` exited zero.

7 Stage times
=============

The release build's stages took the times below, on four threads for the
layout and eight for sign-off, from the files' times and the flow's log.

============================================ ============
Stage                                        Time
============================================ ============
synthesis                                    3 s
floorplan to detailed placement              9 s
clock tree, gate copies and repair           73 s
global and detailed routing                  124 s
extraction and first ECO round               73 s
extraction and second ECO round              40 s
finish and GDS merge                         75 s
final extraction and timing                  29 s
sign-off command                             76 min
own checks                                   13 min
hand-off views                               13 s
stricter antenna deck, four threads          2 h 20 min
============================================ ============

A whole layout takes about seven minutes, so each outline and spacing of
sections 1 and 2 was judged on a complete layout.

8 Not done or not met
=====================

- The first release run, from commit ``c1e7d1a``, failed sign-off's IR
  check alone (``power.sources: ['TopMetal2', 373.12, 2764.28] lies on no
  wire of VSS``): the configuration still held release 1.2's feed points,
  and the new ring's north side runs 3.78 um lower. Every other check and
  every own check passed there. The points were written again from
  ``flow/power_sources.tcl``, sign-off's IR check passed on the same
  layout (0.28%, 307 s), ``make signoff`` now compares them with the
  layout before it starts, and the release was cut again from
  ``f2d3f7a``. Both runs built the same GDS and DEF.
- The timed virus run (``make power-timed``) fails on this layout in the
  bench's output-port check (first at 43,841.3 ns). The bench samples the
  pins half a core cycle after each edge; whether a late pin causes it
  was not investigated. The timed comparison in doc/ir stays run 10's.
- The tree spacing's effect was read on the tree stage's estimate, and
  only the best spacings went through the whole flow, so other spacings
  may give a better final layout.
- The own IR maps read 0.69% on VDD for the virus and 0.80% for the virus
  at sign-off's power, against 0.52% and 0.61% on release 1.1's layout,
  with the same grid. The cause was not traced.
- The pitch trial of section 4 used the flow's IR estimate alone, not the
  own maps or sign-off.
