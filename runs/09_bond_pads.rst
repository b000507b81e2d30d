.. ============================================================================
.. 09_bond_pads.rst    bond pads on the pad ring
.. ============================================================================

=====================================================
Occupancy processor: runs 9 and 10, bond pads
=====================================================

1 Change
========

The kit's I/O library has no bond pad, and runs up to 8 left the 70 um band
between the pad cells and the seal ring empty. Run 9 (commit ``2a89e73``)
places the 70 x 70 um bond pad of the flow's platform data for the kit on
every pad cell, abutting the outer edge of its pad pin, and merges its
layout into the GDS. A clipped check of three corners of the die with the
kit's deck, before the run, showed only Pad.fR markers at the bond pads,
which the sign-off command notes and does not count for the kit's bond pad
against its I/O cell, and markers on the clip edges.

2 Run 9
=======

Run 9's whole sign-off passed every check but one, DRC and LVS included::

    ERROR routing      4 of 5 items passed, 952 s
        error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported
        multiple pins on bterm bist_done

The floorplan still put a terminal on each pad cell's pin, and the bond
pad, being on the same net, received a second one, so every signal port
had two pins. Run 10 (commit ``f56f149``) puts the terminals on the bond
pads alone, which is where the package connects. The routing check alone
then passed on run 10 (``--only routing``, 236 s).

3 Results
=========

The table compares run 8, the last without bond pads, with run 10.
Timing, power and IR drop are sign-off's, the rest the project's checks.

=================================== =============== ===============
Figure                              Run 8           Run 10
=================================== =============== ===============
setup slack, func and bist, slow    +0.752 ns       +0.193 ns
setup slack, shift, slow            +9.368 ns       +10.060 ns
hold slack, fast, every mode        +0.108 ns       +0.101 ns
clock skew over registers           0.287 ns        0.262 ns
skew with macro clock pins, slow    0.337 ns        0.268 ns
power in the virus window           59.4 mW         58.5 mW
static IR drop at that power        0.27%           0.27%
final cell area                     755,012 um2     764,028 um2
core utilization                    51.8%           52.4%
hold buffers                        3,082           4,583
DRC markers                         0               0
=================================== =============== ===============

Run 10's whole sign-off ran with ``--record`` in 64 minutes::

    SIGNOFF PASS occupancy_chip: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

The own checks then stopped in the three gate-level simulations and the
power maps, because the final netlist held the bond pads, which have no
logic and no model. Commit ``cfb9f7e`` leaves them out of the netlist and
out of the power maps' count of pins without activity. The database, DEF
and GDS came out identical byte for byte, so the sign-off run stands, and
every own check then passed: scan flush of four chains of 1,699 flops,
outputs known after reset, BIST in 51,240 cycles, utilization 52.4%, the
keep-out empty, TopMetal2 spacing, skew 0.268 ns slow and 0.107 ns fast,
and power maps with the virus at 51.30 mW, the workload at 28.62 mW and a
worst drop of 0.667% (BIST, VDD).

4 Not checked
=============

The setup slack fell from +0.752 to +0.193 ns between runs 8 and 10,
although the core logic and its constraints did not change. The flow's own
extracted timing after the ECO round read -0.344 ns at the slow corner on
run 10, against sign-off's +0.193 ns (run 8: +0.883 against +0.752), so the
two extractions do not track each other, and the cause has not been
found. The hold buffers rose from 3,082 to 4,583 in the same runs.
