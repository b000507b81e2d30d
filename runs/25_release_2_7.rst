.. ============================================================================
.. 25_release_2_7.rst    run 25, clock nets in the ECO rounds, release 2.7
.. ============================================================================

=======================================================================
Occupancy processor: run 25, clock nets in the ECO rounds (release 2.7)
=======================================================================

Run 25 lays out release 2.6's RTL again, unchanged. Its stages up to the
routed layout are release 2.6's, and its ECO rounds cure the antenna
ratios of clock nets with metal bridges before they give a diode. The
release run was cut from commit ``43e412f`` in a clean checkout with an
empty build folder and an empty home folder.

1 Faults
========

Two listed misses read worse on release 2.6 than the figures listed for
them before:

- The plan's skew goal over flops and macro clock pins (plan, section 3.7,
  at most 0.35 ns) was listed as missed at 0.384 ns on release 2.5; the
  own skew check reads 0.387 ns on release 2.6 at the slow corner in every
  mode.
- The plan's clock budget (2.221 ns) is to lie within 0.1 ns of the
  measured latency; it was listed 0.24 ns over on release 2.4 and is 0.33
  ns over the mean of 1.889 ns on releases 2.5 and 2.6.

2 Causes
========

Read from release 2.6's layout built again from commit ``594a8a2`` (GDS
``323936ee...``, equal to the release's) and release 2.5's from ``d1ac18b``
(``e998d939...``, equal to the release's):

- **Diodes on balanced clock nets.** The own skew check on the routed
  layout before the ECO rounds (5_route on its extraction) reads 0.384 ns,
  as release 2.5's final layout does; release 2.6's ECO rounds take it to
  0.387 ns. The latest pin, ``shadow_depth_k[9]``'s clock pin, moves from
  2.136 to 2.145 ns: the output net of its clock gate, ``_01040_``, a
  size-1 gate's net, read 0.723 of its limit on TopMetal1 and got
  ``antenna_diode_1216``. The earliest pin, ``u_count_b``'s
  ``B_BIST_CLK``, moves from 1.753 to 1.758 ns behind a block-rule diode.
  Of release 2.6's 1,379 diodes, 37 stand on clock nets: 13 from the
  detailed router's own antenna cure in the routing stage (release 2.5's
  as well), and 24 from the ECO rounds, 9 by the block rule (SRAM clock
  pins and the link clock pad's load) and 15 by the ratio rule. The clock
  nets without registers run on TopMetal1 and TopMetal2, so their small
  gates come near the limit there.
- **A budget that models another clock.** The budget's leaf segment put
  every cell of the slowest way into eight loads over 60 um each, 480 um
  of wire a net (1.335 ns for five cells), and gave that way, while the
  figure it is compared with is the mean over the registers. The plan's
  regions hold at most 192 sinks within 600 um, so the nets below a tap
  span shares of that region, and the balance stops every tap short of
  the latest one.

3 Mends
=======

- **Bridges first on clock nets** (``flow/antenna_diodes.tcl``,
  ``flow/eco.tcl``; plan, section 5.8). After each detailed route of the
  ECO rounds, the clock gates past 0.70 of their limit are cured with the
  router's metal bridges while every other net is held under dont_touch;
  bridges add no load. Only a clock gate that the bridges leave past the
  share gets a diode; no clock net is routed anew. On the routed layout
  the bridges took 6 of the 15 clock gates past the share.
- **ECO skew check** (``make eco-skew-check``, in ``make signoff``). It
  compares every clock's skew over flops and macro clock pins, in every
  mode at both corners, on the final layout with that on the routed layout
  before the ECO rounds, and fails on any rise. On release 2.6's layout it
  fails::

      eco skew core_clk func   slow  routed 0.384 ns, final 0.387 ns  ROSE
      eco skew core_clk shift  slow  routed 0.384 ns, final 0.387 ns  ROSE
      eco skew core_clk bist   slow  routed 0.384 ns, final 0.387 ns  ROSE
      ECO SKEW CHECK FAILED: the ECO rounds raised the skew of 3 clock and corner pairs

  It also fails on a report with a line it does not read and on an empty
  one.
- **Budget from the plan's leaf trees** (``flow/clock_budget.py``; plan,
  section 3.7). Below a tap the model takes the deepest region, 192 sinks
  within 600 um behind one gate, with eight-pin nets over the share of the
  region that their sinks cover (a rectilinear Steiner estimate of
  0.75 · √8 · side), top metals for nets without registers, and half a
  delay cell's step (0.125 ns) for the balance. It reads 1.919 ns, computed
  and committed before this run.

4 Trials
========

Each trial starts from release 2.6's synthesis and placement, bit for bit,
with the ECO rounds of the mend above. Skews are the own check's over
flops and macro clock pins at the slow corner (the same in every mode),
on the routed layout before the ECO rounds and on the final layout; the
mean is ``make clock-top``'s over the flops.

======= =============================================================== ============== ============== ======== ========
Trial   Change besides the ECO rounds                                   core_clk skew  link_clk skew  Mean     Diodes
                                                                        routed, final  routed, final
======= =============================================================== ============== ============== ======== ========
A       none                                                            0.384, 0.381   0.102, 0.101   1.889    1,373
B       SRAM clock pins' diodes at the tree, before the leads and the   0.501, 0.506   0.091, 0.090   1.934    1,361
        balance; the global routes' antenna repair ahead of their
        balance, clock nets held in the one after
C       the global routes' antenna repair as in B                       0.377, 0.371   0.107, 0.108   1.888    1,369
D       the SRAM clock pins' diodes as in B                             0.535, 0.534   0.089, 0.090   1.941    1,376
======= =============================================================== ============== ============== ======== ========

Trial A is release 2.6's routed layout with the new ECO rounds: the ECO
check passes in every mode and corner. Diodes placed at the tree before
the SRAM leads and the balance (B, D) changed the tree that the builder
and the balance made, and the skew rose past 0.5 ns. The antenna repair
on the global routes put no diode on a clock net in either place (C): the
13 clock diodes of the routed layout come from the detailed router's own
cure. Trial C's routes differ from A's from the global route on; its
core clock skew reads 0.371 ns, but its ECO rounds raised the link clock's
skew from 0.107 to 0.108 ns, so the ECO check fails there. The release
takes trial A.

5 Release run
=============

The release run from commit ``43e412f`` in a clean checkout, with an
empty build folder and an empty home folder, ended in SIGNOFF PASS (29
checks; frozen, rebuilt, levels, faults and record not applicable), every
own check passed, and ``make signoff`` exited 0 after 4,618 s. ``make
handoff``, ``make interface-timing`` and ``make power-timed`` ran on the
same build and passed; the timed virus run ends in BENCH PASS and reads
52.45 mW with the layout's delays against 51.55 mW without (+1.7%), with
183 report-only timing-check violations on 31 instances::

    PASS  antenna      1 of 1 items passed, 187 s
    PASS  drc          3 of 3 items passed, 3469 s
    SIGNOFF PASS occupancy_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    antenna diode check: 1373 diodes, 4164 block pins, 0 without a diode or driver beside them, 0 gates over 0.70 of the limit
    DIODE CHECK PASSED
    eco skew core_clk func   slow  routed 0.384 ns, final 0.381 ns  ok
    eco skew link_clk func   slow  routed 0.102 ns, final 0.101 ns  ok
    eco skew core_clk func   fast  routed 0.148 ns, final 0.144 ns  ok
    ECO SKEW CHECK PASSED
    core_clk flops  6599  1.791 to 2.036 ns, mean 1.889

The stages up to the routed layout give release 2.6's databases bit for
bit, and the release GDS (``42ca7cef...``) equals trial A's. In the first
ECO round the block rule added 874 diodes; of the 15 clock gates past
0.70 of their limit the bridges cured 6, and the ratio rule added 381, 10
and 1 diodes, with one SRAM pin buffer and 41, 4 and 0 nets routed anew.
The round ended with 30 block pins whose diodes stood beyond reach, and
the second round gave them 30 more and found no gate past the share. The
router left no violation after any of its runs. Of the 1,373 diodes, 32
stand on clock nets, the core clock pad's net among them: 14 from the
router's own cure in the routing stage, on 13 nets, and 18 from the ECO
rounds (release 2.6: 24).

The clock budget, 1.919 ns, lies 0.030 ns over the mean of 1.889 ns over
the flops (``make clock-top``) and 0.034 ns over sign-off's latency of
1.885 ns. The hold census counts 472 cells, 5,036.8 um2: 360 at SRAM
inputs, 86 at the input pads and 26 others. The interface timing reads
the link inputs at +1.698 ns and the report outputs at +10.989 ns of setup
and +9.047 ns of hold in func; the receiver's window at the pins leaves
28.11 ns of setup and 9.03 ns of hold.

The kit's stricter antenna deck ran on a copy of the release GDS
(``42ca7cef...``), started as soon as the GDS existed, on six threads
beside the release run: 0 markers in all 31 rules in 2 h 6 min::

    Ant.b_TopMetal1        0
    Ant.e_TopMetal1        0
    total               0
    ANTENNA STRICT PASSED

6 Figures
=========

The table gives the release run's figures against releases 2.6 (run 24)
and 2.5 (run 23). Sign-off rows are the sign-off command's, the others the
project's own on sign-off's extraction. The first five rows give the
failing figures before the mend (release 2.6) and after it: the ECO
rounds no longer raise the skew, and the budget lies 0.030 ns from the
mean where it lay 0.332 ns from it.

==================================== ================= ================= ================= =============
Figure                               Release 2.7       Release 2.6       Release 2.5       Source
==================================== ================= ================= ================= =============
skew with macro pins, slow, routed   0.384 ns          0.384 ns          0.384 ns          own check
skew with macro pins, slow, final    0.381 ns          0.387 ns          0.384 ns          own check
ECO skew check                       passes            fails             --                own check
clock budget                         1.919 ns          2.221 ns          2.221 ns          plan 3.7
mean clock arrival over flops        1.889 ns          1.889 ns          1.889 ns          clock top
worst setup, func and bist           +0.886 ns         +0.899 ns         +0.899 ns         sign-off
register paths                       +0.885 ns         +0.898 ns         +0.899 ns         final timing
reset-pin bound (``link_rst_n``)     +1.996 ns         +1.996 ns         +1.995 ns         final timing
link inputs                          +1.699 ns         +1.699 ns         +1.696 ns         final timing
report outputs                       +10.990 ns        +10.990 ns        +11.174 ns        final timing
shift setup                          +12.842 ns        +12.834 ns        +12.854 ns        final timing
hold, fast corner, every mode        +0.061 ns         +0.061 ns         +0.053 ns         sign-off
core clock latency                   1.885 ns          1.885 ns          1.885 ns          sign-off
clock skew, registers, worst mode    0.289 ns          0.296 ns          0.287 ns          sign-off
skew with macro pins, fast           0.144 ns          0.144 ns          0.148 ns          own check
link clock skew, slow                0.101 ns          --                --                own check
flops' latest clock pin              2.036 ns          2.043 ns          --                clock top
clock-pin slew                       106 ps            106 ps            106 ps            sign-off
hold cells                           472               472               470               hold census
antenna diodes                       1,373             1,379             77                final database
ECO rounds' diodes on clock nets     18                24                --                final netlist
gates past 0.70 of antenna limit     0                 0                 450               diode check
virus power                          59.73 mW          59.73 mW          59.72 mW          sign-off
clock power, virus window            9.35 mW           9.35 mW           9.34 mW           sign-off
IR drop, virus                       0.24%, 0.19%      0.24%, 0.19%      0.24%, 0.19%      sign-off
own maps' worst drop                 0.48%, 0.40%      0.48%, 0.40%      0.48%, 0.40%      own maps
timed virus run                      passes, +1.7%     passes, +1.7%     passes, +1.7%     own run
core utilization                     52.33%            52.33%            51.84%            own check
final cell area                      758,027 um2       758,064 um2       750,924 um2       own check
logic cells                          27,177            27,177            27,177            sign-off
DRC, LVS                             0, clean          0, clean          0, clean          sign-off
stricter antenna deck                0 markers         0 markers         0 markers         own run
==================================== ================= ================= ================= =============

Release 2.6's and 2.5's skew, budget and diode figures come from their
layouts built again from commits ``594a8a2`` and ``d1ac18b`` (GDS equal to
the releases'), the rest from their run records; releases 2.5 and 2.6
share the routed layout before the ECO rounds. The own power maps read
51.55 mW for the virus, 29.13 mW for the workload and 38.69 mW for the
BIST; the BIST has the worst drop of the three windows, 5.22 mV on VDD.

7 Stages and times
==================

=============================== ===========
Stage                           Time
=============================== ===========
clock distribution              65 s
routing                         149 s
ECO rounds                      138 s and 41 s
GDS                             91 s
sign-off command                about 3,470 s (DRC the longest, 3,469 s)
own checks                      about 560 s
``make signoff`` in all         4,618 s, exit 0
stricter antenna deck           2 h 6 min on six threads
=============================== ===========

8 Open
======

The sign-off command passes, and every own check. The plan's skew goal of
0.35 ns is missed at 0.381 ns, at or below the figure listed before
(0.384 ns), and the clock budget lies within 0.1 ns of the measured mean.
Clock nets still take load after the tree's balance: 14 diodes from the
router's own cure in the routing stage and 18 from the ECO rounds, at the
SRAM clock pins and the link clock pad's load by the block rule and at the
9 clock gates that the bridges leave past the share; trials B and D show
that putting the SRAM clock pins' diodes in before the balance costs more
than it gains. The diode rules rest on the router's antenna check with a
share of 0.70 of the limit, and the sign-off command's antenna check
stays open as the command's (signoff/pending, ``antenna_blocks``).
