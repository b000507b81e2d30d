.. ============================================================================
.. 15_release.rst    release 1.0 from a clean checkout
.. ============================================================================

==================================================
Occupancy processor: release 1.0 (run 15's layout)
==================================================

1 Run
=====

Release 1.0 was built from commit ``a7e3ad3`` in a clean clone with an
empty build folder, with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and an
empty ``HOME`` in the environment::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The run started at 07:36 and ``make signoff`` ended after 4,453 s with
exit status 1, because one own check failed (section 3). ``make handoff``
then built every view from the same build in 12 s. Synthesis gave
the same netlist as before, and the DEF and GDS of the release are the
same byte for byte as those of run 15 in the working build (GDS SHA-256
``ad4e80cf...``). The sign-off command's verdict::

    SIGNOFF PASS occupancy_chip: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The record check writes runs/signoff.csv under ``--record``, and was not
compared. The two release runs before it did not finish: the first, of run
14's layout, failed sign-off's electrical check on one SRAM pin (run
record 11 to 15, section 6), and the second found files of the first's
still running sign-off in its output folder and stopped
(``SIGNOFF ERROR ... holds files that signoff did not write``).

2 Sign-off figures
==================

The table gives sign-off's worst slack by mode and corner beside the
flow's own final timing on the same layout (``final_timing.rpt``), in ns.

========= ========== ============== ================ ============== ================
Mode      Corner     Setup, flow    Setup, sign-off  Hold, flow     Hold, sign-off
========= ========== ============== ================ ============== ================
func      slow       +0.575         +0.576           +0.341         +0.340
func      fast       +3.346         +3.346           +0.115         +0.114
shift     slow       +9.478         +9.478           +0.341         +0.340
shift     fast       +18.040        +18.039          +0.115         +0.114
bist      slow       +0.575         +0.576           +0.341         +0.340
bist      fast       +3.346         +3.346           +0.115         +0.114
========= ========== ============== ================ ============== ================

The flow and sign-off agree within 1 ps. The other figures of the run
follow.

=============================== ==========================================
Figure                          Release run
=============================== ==========================================
clock insertion delay, slow     2.782 ns
clock skew over registers       0.265 ns
port skew                       0.162 ns
clock-pin slew, typical         67 ps
virus-window power              58.56 mW (SRAMs 26.91 mW)
static IR drop                  0.27% (3.23 mV)
coverage                        99.2% lines, 98.5% branches
mutants                         28 of 30, 18 of 20 control
DRC, LVS, antennas              pass, no marker
cell area                       750,510 um2
excepted endpoints              300 (run 10: 280)
=============================== ==========================================

The excepted endpoints grew by 20 against run 10's record, and the timed
endpoints by 4. The chains now cross between the link and core domains 5
times against 2, and each hop of a chain into the other domain ends under
the crossing bounds in func and bist; the rest of the growth was not traced.

3 Own checks
============

Every own check of ``make signoff`` passed but ``check-final``::

    core utilization (%)                         51.5   52.0 +- 0.5            MISS
    FLOORPLAN CHECK FAILED: 1 misses

The cells take 750,510 um2 of the 1,457,410 um2 of free rows, 51.496%,
because the closure took 22,600 um2 of hold cells out after the outline was
frozen (signoff/pending). The other checks read:

=============================== ==============================================================
Check                           Result
=============================== ==============================================================
keep-out                        no shape below TopMetal1 in the GDS
clock skew, flops and macros    0.276 ns slow, 0.108 ns fast in func and bist (limit 0.7)
TopMetal2 spacing               pass
scan flush                      four chains of 1,699 flops, 6,796 scan flops
four-state outputs after reset  out_clk, out_valid, out_data, bist_done, bist_fail known
memory BIST on the netlist      pass in 51,240 cycles
power and IR maps               virus 50.68 mW, workload 28.01 mW, BIST 37.85 mW; worst 6.79 mV
=============================== ==============================================================

4 Stricter antenna deck
=======================

``make antenna-strict`` ran the kit's antenna deck, changed at run time so
that no driver's diffusion counts as a diode, on the release GDS
(``ad4e80cf...``) with four threads, from 07:22 to 09:21, and exited 0.
Most of the time went to the cumulative ratios of Metal1 to TopMetal2. The
report holds the 31 rules of the deck and no marker::

    Ant.a               0
    Ant.b_Metal1        0
    ...
    Ant.i               0
    total               0
    ANTENNA STRICT PASSED

The earlier runs on the GDS of runs 8, 10 and 12 were stopped before the
end (a time-out of 2 h, and two stops when the layout changed).
