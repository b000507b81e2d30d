.. ============================================================================
.. 05_first_signoff.rst    first routed layout and whole sign-off
.. ============================================================================

=====================================================================
Occupancy processor: run 5, first routed layout and whole sign-off
=====================================================================

1 Layout
========

The placed chip went through the clock tree, repair in the three modes at
the slow and fast corners, global and detailed routing, antenna repair, one
ECO round, fill and the GDS merge (commit ba9c076). The tree of
``core_clk`` reaches 6,832 sinks, the flops and the fourteen macros' clock
pins, in clusters of eight.

============================ ============ ============ =============================
Stage                        Setup slow   Hold fast    Other
============================ ============ ============ =============================
clock tree and repair        +0.929       +0.100       tree spread 0.288 ns
global route                 +0.852       -0.065       overflow 0 on physical tracks
after repair on the routes   +0.933       +0.077
detailed route, extracted    +0.645       +0.037       router violations 0
ECO round                    +0.639       +0.093       327 cells added
============================ ============ ============ =============================

These are the flow's own figures in ns. The first attempt repaired only
the func mode and left shift-mode hold at -2.5 ns on the scan paths and
removal at -1.46 ns on ``link_rst_n``. Repair now runs with one scene for
each mode and corner. Sign-off's extraction reads 12% more capacitance
at the slow corner than the flow's, which left one flop output at 321 fF
against 300 fF and one BIST path at -0.002 ns, so the ECO keeps 20% slew
and 30% capacitance margins.

2 Sign-off
==========

The sign-off command ran whole on this layout in 52 minutes. Its verdict
line::

    SIGNOFF FAIL occupancy_chip (not signed off): 18 passed; failed: coverage,
    gatesim, equiv, rtl, structure, crossings, grid, power, ir, lvs; open: drc,
    record

Every check in the failed list failed only because its pending row had
become stale ("nothing fails under the pending row ... remove the row");
the rows were removed after the run. The figures:

=================================== ===============================
Figure                              Value
=================================== ===============================
setup slack, func and bist, slow    +0.258 ns
setup slack, shift, slow            +9.688 ns
hold slack, fast                    +0.050 ns
clock skew over registers           0.304 ns
clock latency                       2.059 ns
clock-pin slew                      70 ps
power in the virus window           58.6 mW (macros 26.9 mW)
static IR drop at that power        0.27% (3.2 mV)
line and branch coverage            99.2%, 98.5%
mutants caught, all and control     28 of 30, 18 of 20
router violations                   0
DRC markers                         209,185
=================================== ===============================

The DRC markers are 209,176 fill shapes off the 5 nm drawing grid,
five fill shapes too close to the seal ring at the die corners, and four
TopMetal2 spacing markers (TM2.bR) in the power grid, for example::

    fail rule/TM2.bR: 4 of '5.25. TM2.bR : Min. space of TopMetal2 lines if,
    at least one line is wider than 2.5 um and the parallel run is more
    than 50.0 um is 5.0 um' at (2790.05, 2193.49) ...

The power grid kept 5 um only beside TopMetal2 lines wider than 5 um, as
the specification words the rule, while the kit's deck applies it from
2.5 um, and the TopMetal2 straps are 4.8 um wide. LVS passed, with
the macros and pads as black boxes.

3 Open
======

The fill must be snapped to the drawing grid and kept away from the seal
ring, and the TopMetal2 lines spaced for the 2.5 um trigger width. The
power figure is the virus window of one bank assignment only. The
project's own scripts of the full pass (scan shift simulation, four-state
check after reset, skew including the macro clock pins, TopMetal2 spacing,
clock-pin slew, workload power beside the virus) are not written yet.
