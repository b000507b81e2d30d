.. ============================================================================
.. 24_release_2_6.rst    run 24, antenna diodes, release 2.6
.. ============================================================================

======================================================================
Occupancy processor: run 24, antenna diodes (release 2.6)
======================================================================

Run 24 lays out release 2.5's RTL again, unchanged, with antenna diodes
beside the pins of the SRAMs and pad cells and beside every gate that the
routes bring past 0.70 of its antenna limit. The release run was cut from
commit ``623e3b8`` in a clean checkout with an empty build folder and an
empty home folder.

1 Faults
========

Release 2.5 (run 23) passed the router's antenna check, which is the
sign-off command's, and the kit's stricter antenna deck, yet a measure of
its GDS that counts the metal and gates inside the macros, and a driver or
diode only from the metal that joins it, was reported to read one fault::

    load_slew10348/A (net net10347): 237 on TopMetal1, against 200

2 Causes
========

Read from release 2.5's final database, built again from commit
``d1ac18b`` (GDS ``e998d939...``, equal to the release's):

- **Jumpers over a small gate.** ``net10347`` runs 370 um from
  ``load_slew10347`` to ``load_slew10348``, a size-1 buffer with 0.18 um²
  of gate, on Metal2 to TopMetal2, and the detailed router bridged it twice
  on TopMetal2 to break its antenna. The TopMetal1 pieces left on the
  buffer's side, 13 um of a 1.64 um wide layer, read 154.75 of the ratio
  in the router's check, 182.03 in all against 200 (0.91 of the limit)::

      Layer: TopMetal1
        Partial area ratio:  154.75
        Cumulative area ratio:  182.03
        Required ratio:  200.00 (Cumulative area)

- **Gates held just under the limit.** The detailed router repairs a net
  until it passes: on the same layout the router's check reads 450 gates
  above 0.70 of their limit (by the layer of each one's largest share:
  203 on Metal5, 99 on Metal4, 62 on Metal3, 79 on TopMetal1, 5 on Metal2
  and 2 on TopMetal2), the highest at 0.998.
- **Blocks as abstracts.** The router reads the SRAMs and the pad cells
  from their abstracts. The SRAM abstracts give each input's own wire as
  ANTENNAPARTIALMETALAREA, up to 0.41 of the limit, which the check counts;
  the pad abstracts give no antenna figure, so the check sees neither the
  gates behind a pad's inputs nor the metal through which a pad's driver
  joins its net. 1,323 inputs of the SRAMs and pads had neither a diode nor
  a standard-cell driver within 50 um.

3 Mends
=======

Each routed ECO round (``flow/eco.tcl``, ``flow/antenna_diodes.tcl``;
plan, section 5.8):

- after the round's buffers, every SRAM or pad input without a diode or a
  standard-cell driver within 50 um (from the nearest row for a pad) gets a
  diode, and every standard-cell load of a pad a diode;
- after the detailed route, every gate past 0.70 of its limit in the
  router's check gets a diode beside it, and an SRAM pin a buffer beside
  it; a signal net whose gate stays past 0.70 with a diode beside it is
  routed anew; up to three rounds.

``make diode-check`` holds the final layout to both rules and runs in
``make signoff``. On release 2.5's layout it fails::

    antenna diode check: 77 diodes, 4164 block pins, 1323 without a diode or driver beside them, 450 gates over 0.70 of the limit
    DIODE CHECK FAILED: 1773 pins break the diode rules

and there ``load_slew10348/A`` reads 0.910 of its limit on TopMetal1.

4 Trials
========

Trials A to D start from release 2.5's clock tree, and trial E from its
routed database; the stages before are release 2.5's, bit for bit. Pins
broken counts the block pins without a diode or driver within reach and
the gates past 0.70 of their limit, on the final database of each trial.
Trial A gives a diode to every input of an SRAM or pad and every load of
either.

======= ============================================================ ======== =========== ===========
Trial   Rules                                                        Diodes   Pins broken Utilization
======= ============================================================ ======== =========== ===========
A       a diode at every block input and every block load, 25 µm     6,700    620         54.36%
B       drivers count, 25 µm, SRAM pins held to 0.28 for their own   3,564    360 and 102 not read
        wire, two rounds
C       as B at 40 µm, SRAM pins held to the share less their own    1,868    17 and 19   52.64%
        wire's, SRAM pins past it buffered
D       50 µm, pad pins from the row, one share for all, nets routed 1,621    0           52.56%
        anew, block rule before the main route and in the ECO rounds
E       as D, block rule in the ECO rounds only                      1,379    0           52.33%
======= ============================================================ ======== =========== ===========

Trial A added 36,000 µm² of cells and left diodes up to 500 µm from their
pins where the channels were full. Trials B and C counted the SRAM's wire
twice, since the router's check already counts it, and so buffered SRAM
pins that were not at risk. In trial C, 16 of the 17 block pins were pad
inputs, whose pins stand some 75 um outside the core, and four gates kept
their ratios beside diodes that the router had joined too high, one of
them through a 900 um detour on Metal1 and Metal2. Trial D put diodes at
SRAM inputs that the first ECO round then gave pin buffers. The release
takes trial E's rules.

5 Release run
=============

The release run from commit ``623e3b8`` ended in SIGNOFF PASS (29
checks; frozen, rebuilt, levels, faults and record not applicable), every
own check passed, and ``make signoff`` exited 0 after about 7,460 s.
``make handoff`` built every view, and ``make power-timed`` passed on the
same build (BENCH PASS; 52.45 mW with the layout's delays against 51.55
mW without, +1.7%; 188 report-only timing-check violations on 30
instances)::

    PASS  antenna      1 of 1 items passed, 196 s
    PASS  drc          3 of 3 items passed, 5603 s
    SIGNOFF PASS occupancy_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    antenna diode check: 1379 diodes, 4164 block pins, 0 without a diode or driver beside them, 0 gates over 0.70 of the limit
    DIODE CHECK PASSED
    core utilization (%)                        52.33   52.0 +- 0.5            ok

The stages up to the routed layout give release 2.5's databases bit for
bit (the routed DEF of both reads ``a9782894...``), and the release GDS
(``323936ee...``) equals trial E's. In the first ECO round the block rule
added 874 diodes and the ratio rule 387, 7 and 0 diodes, with one SRAM pin
buffer and 41, 5 and 1 nets routed anew; the round ended with 30 block
pins whose diodes stood beyond reach, and the second round gave them 30
more and found no gate past the share. The router left no violation after
any of its runs.

The kit's stricter antenna deck ran on trial E's GDS, equal to the
release GDS (``323936ee...``), started as soon as it existed, on six
threads beside the release run: 0 markers in all 31 rules in 3 h 15 min::

    Ant.b_TopMetal1        0
    Ant.e_TopMetal1        0
    total               0
    ANTENNA STRICT PASSED

6 Figures
=========

The table gives the release run's figures against releases 2.5 (run 23)
and 2.4 (run 22). Sign-off rows are the sign-off command's, the others the
project's own on sign-off's extraction.

==================================== ================= ================= ================= =============
Figure                               Release 2.6       Release 2.5       Release 2.4       Source
==================================== ================= ================= ================= =============
worst setup, func and bist           +0.899 ns         +0.899 ns         +0.928 ns         sign-off
register paths                       +0.898 ns         +0.899 ns         +0.928 ns         final timing
reset-pin bound (``link_rst_n``)     +1.996 ns         +1.995 ns         +1.541 ns         final timing
link inputs                          +1.699 ns         +1.696 ns         +1.573 ns         final timing
report outputs                       +10.990 ns        +11.174 ns        +12.962 ns        final timing
shift setup                          +12.834 ns        +12.854 ns        +14.337 ns        final timing
hold, fast corner, every mode        +0.061 ns         +0.053 ns         +0.067 ns         sign-off
core clock latency                   1.885 ns          1.885 ns          1.978 ns          sign-off
clock skew, registers, worst mode    0.296 ns          0.287 ns          0.415 ns          sign-off
skew with macro pins, every mode     0.387, 0.144 ns   0.384, 0.148 ns   0.586, 0.190 ns   own check
clock-pin slew                       106 ps            106 ps            93 ps             sign-off
hold cells                           472               470               504               hold census
antenna diodes                       1,379             77                --                final database
gates past 0.70 of antenna limit     0                 450               --                diode check
virus power                          59.73 mW          59.72 mW          59.60 mW          sign-off
clock power, virus window            9.35 mW           9.34 mW           9.32 mW           sign-off
IR drop, virus                       0.24%, 0.19%      0.24%, 0.19%      0.30%, 0.20%      sign-off
own maps' worst drop                 0.48%, 0.40%      0.48%, 0.40%      0.77%, 0.46%      own maps
timed virus run                      passes, +1.7%     passes, +1.7%     fails             own run
core utilization                     52.33%            51.84%            52.31%            own check
final cell area                      758,064 um2       750,924 um2       757,721 um2       own check
logic cells                          27,177            27,177            27,177            sign-off
DRC, LVS                             0, clean          0, clean          0, clean          sign-off
stricter antenna deck                0 markers         0 markers         0 markers         own run
==================================== ================= ================= ================= =============

The interface timing of the release build (``make interface-timing``):
report outputs +10.989 ns of setup and +9.047 ns of hold in func; the
receiver's window at the pins leaves 28.11 ns of setup and 9.03 ns of hold
(release 2.5: 28.29 and 9.04 ns). The hold census counts 360 cells at SRAM
inputs, 86 at the input pads, 26 others, and none between two taps or on
the output port. The clock top: flops 1.791 to 2.043 ns, mean 1.889 ns,
macro clock pins 1.674 to 1.801 ns, tap means 1.825 to 1.963 ns over 51
taps. The own power maps read 51.55 mW for the virus, 29.13 mW for the
workload and 38.69 mW for the BIST.

7 Stages and times
==================

=============================== ===========
Stage                           Time
=============================== ===========
clock distribution              84 s
routing                         198 s
ECO rounds                      122 s and 36 s
GDS                             102 s
sign-off command                about 5,600 s (DRC the longest)
own checks                      about 1,200 s
``make signoff`` in all         about 7,460 s, exit 0
=============================== ===========

8 Open
======

The sign-off command passes, and every own check. The plan's skew goal of
0.35 ns is missed at 0.387 ns, and the clock budget of 2.221 ns stays 0.33
ns over the measured mean of 1.889 ns (signoff/pending); the clock tree is
release 2.5's. The diode rules rest on the router's antenna check with a
share of 0.70 of the limit, set from the one reported gate, whose measure
on the GDS read 1.30 times the router's figure; the project runs no
measure of the GDS that counts the macros' own metal and gates. The
integration notes were not rebuilt from this build.
