.. ============================================================================
.. 03_first_placement.rst    first placement on the planned floorplan
.. ============================================================================

=================================================
Occupancy processor: run 3 and 4, first placement
=================================================

1 Result
========

The netlist with 32 peak records was placed on the planned floorplan: a
2,358.72 um core in a 3,144.96 um die, five macro rows, the spine between
the columns and the keep-out in the north-east corner. The 6,796 flops
were swapped for scan flops and stitched into four chains of 1,699. The
floorplan check passed on every item, and the region densities are below
the 70% bar.

============= ========== ================
Region        Density    Bar
============= ========== ================
C1            54.2%      70%
C2            55.3%      70%
band T        53.1%      70%
spine, R1     49.0%      70%
spine, R2 R3  54.4%      70%
spine, R4     51.2%      70%
east of R5    34.6%      70%
============= ========== ================

Placed timing with ideal clocks (run 4, commit eb4aa27)::

    func worst slack max 1.29
    shift worst slack max 15.50
    bist worst slack max 1.29
    func worst slack min -0.41

The hold misses are left to the repair after the clock tree. The flow's
own IR estimate at an assumed 90 mW virus power reads 0.49% on VDD and
0.31% on VSS against 1.6%.

2 Channel mouths
================

A first global route on an earlier netlist showed crowding where the
channels meet the spine. Soft placement blockages 50 um deep at the mouths
were compared with none and with two larger variants. Overflow is counted
in gcell edges over the adjusted capacity.

================== ==========
Mouth blockage     Overflow
================== ==========
none               4,440
50 um (kept)       3,513
larger, variant 1  4,380
larger, variant 2  4,548
================== ==========

All of that overflow lies within the physical tracks, and routing has not
been run yet, so whether it clears at detailed routing is open.

3 Open
======

Utilization of the area left by macros, halos and keep-out is 45.5%,
below the 52% target, because the macro rows and 200 um channels set the
core side. Narrower channels would raise it. The outline is settled at
RTL freeze.
