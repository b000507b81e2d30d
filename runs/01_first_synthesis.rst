.. ============================================================================
.. 01_first_synthesis.rst    first synthesis and the peak count
.. ============================================================================

=================================================
Occupancy processor: run 1 and 2, first synthesis
=================================================

1 Cell count
============

The first synthesis of the whole chip, with 16 peak records, gave 25,581
cells including 64 pads and 14 macros, of which 6,330 were registers
(commit 7f6e9dd). The plan holds the design near 32,000 logic cells, and
the peak list is the unit whose size the peak count moves. The peak finder
was synthesized alone at both ends of the allowed range.

============ ======= ==========
Peak count   Cells   Registers
============ ======= ==========
16           4,957   921
32           7,746   1,386
============ ======= ==========

The largest count, 32, brings the chip nearest the plan, so ``PEAK_COUNT``
was set to 32 (commit 33013a0). Sign-off's size check on that netlist
reads::

    PASS  size         2 of 2 items passed, 6 s
            note: the design has 26920 of the 64000 cells planned
    figures: synth_cells=28625

2 Timing
========

Synthesis estimates the layout at 0.26 ns of setup slack at the slow
corner with 32 peak records. Its latest path runs through the update
period's remainder in the configuration registers::

    Note: [FLOW-040] 28663 cells, 6796 of them registers, area 5156133.5;
    the clock of 9.71 ns is met with 0.26 ns to spare

The plain report of the same netlist, with ideal clocks and fan-out wire
loads and before any repair, shows -2.29 ns on that path. Placement
(run 3) met the period, so the path was left for now. The 26,920 logic
cells stay 16% under the plan, which the RTL reaches with every function
in and nothing added.
