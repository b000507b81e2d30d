.. ============================================================================
.. 07_outline_and_signoff.rst    outline at 52% and first passing sign-off
.. ============================================================================

====================================================================
Occupancy processor: runs 7 and 8, outline at 52% and sign-off pass
====================================================================

1 Cause
=======

Run 6 left one electrical miss at the fast corner::

    u_core.u_background_model.g_store[8].u_store.u_macro/A_DIN[54]
                                     0.380    0.387   -0.007 (VIOLATED)

Its driver, a ``sg13g2_buf_16`` added by the ECO's own slew repair, stood
364 um below the pin, under the macro. Row R5 faces the north band, so
every input of stores 8 and 9 is driven from below across the macro, where
no cell can be placed, and the fast views allow only 0.38 ns at the SRAM
inputs. The repair had placed its buffers at the driver and reported the
limit still missed at one driver.

The floorplan check also showed the core too large: the final cell area of
run 6 was 748,302 um2 in 1,493,298 um2 of free rows, 50.1% against the
52% target. The floorplan had taken its side from the macro stack with
200 um channels.

2 Fix
=====

The ECO stage now buffers every SRAM input whose driver lies farther than
300 um from the pin, with a ``sg13g2_buf_4`` placed at the pin and
legalized onto the nearest row. On the run 6 routes this added 225
buffers, cleared the miss and improved setup slack from +0.685 to +0.691 ns
in the flow's figures.

The channels shrink so that the final cell area fills 52% of the free
area. Run 7 took 194 um channels (core side 2,347.38 um) and came to
764,262 um2 of cells, 52.9%, outside the 0.5-point tolerance that the
floorplan check now applies to the final layout. Run 8 took 195 um (core
2,351.04 x 2,351.16 um, die 3,137.40 um) and came to 755,012 um2, 51.8%.
Run 7 also showed that the floorplan check could not follow scan chains
through the hold buffers of the final netlist (one scan input passes more
than ten of them); it now follows buffers and inverter pairs.

3 Results
=========

The table compares runs 6 to 8. Timing is sign-off's (``--only
slack,electrical`` for run 7, the whole run for runs 6 and 8).

=========================== ============ ============ ============
Figure                      Run 6        Run 7        Run 8
=========================== ============ ============ ============
channels                    200 um       194 um       195 um
core side                   2,358.72 um  2,347.38 um  2,351.16 um
final cell area             748,302 um2  764,262 um2  755,012 um2
core utilization            50.1%        52.9%        51.8%
ECO pin buffers             none         246          203
setup slack, slow           +0.280 ns    +0.339 ns    +0.752 ns
hold slack, fast            +0.058 ns    +0.103 ns    +0.108 ns
electrical                  1 miss       pass         pass
=========================== ============ ============ ============

Run 8 (commit ``d6d79e0``) ran the whole sign-off with ``--record`` in 55
minutes. Its verdict::

    SIGNOFF PASS occupancy_chip: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

=================================== ===============================
Figure                              Run 8
=================================== ===============================
setup slack, func and bist, slow    +0.752 ns
setup slack, shift, slow            +9.368 ns
hold slack, fast, every mode        +0.108 ns
clock skew over registers           0.287 ns
clock latency                       2.850 ns
clock-pin slew                      82 ps
power in the virus window           59.4 mW (macros 26.9 mW)
static IR drop at that power        0.27% (3.3 mV)
line and branch coverage            99.2%, 98.5%
mutants caught, all and control     28 of 30, 18 of 20
router violations                   0
DRC markers                         0
=================================== ===============================

The project's own checks ran on the same layout from ``make signoff``,
and the power maps by ``make power-maps``:

=============================== ============================================================
Check                           Result
=============================== ============================================================
floorplan, final layout         pass, utilization 51.8%, chains 1,699 each
keep-out, final GDS             pass, no shape below TopMetal1
clock skew with macro pins      0.337 ns slow, 0.138 ns fast (core_clk, func and bist)
TopMetal2 spacing               pass, no wide pair closer than 5 um
scan flush                      pass, four chains of 1,699 flops
outputs after reset             pass, no control output or ``out_data`` bit unknown
BIST on the final netlist       pass in 51,240 cycles
power and IR maps               virus 51.74 mW, workload 28.92 mW, worst drop 0.64%
=============================== ============================================================

4 Not checked
=============

The power maps use zero-delay activity at the typical corner, so they read
about 8 mW below the sign-off command's virus figure, and they leave out
glitches. Four mutants survive, and each was shown to leave the pins
unchanged over every bench run and eight random seeds (README, weaknesses).
The kit's stricter antenna deck, which counts only a diode as a driver, was
not run.
