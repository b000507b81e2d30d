.. ============================================================================
.. power_ir.rst    power and static IR drop of the windows
.. ============================================================================

==============================================
Occupancy processor: power and static IR drop
==============================================

The core is fed from six VDD and six VSS pads on the west, south and east
edges. Each pad reaches the TopMetal1 and TopMetal2 ring, the TopMetal
straps cross the core, Metal1 rails feed the standard cells, and Metal5
straps over each SRAM reach its Metal4 supply pins ``VDD!``, ``VDDARRAY!``
and ``VSS!``. The static drop may reach 1.6% of the supply on each rail at
the virus power, 19.2 mV at 1.2 V and the typical corner. The figures of
sections 1 to 4 and 6 come from the release 2.6 build of run 24's layout,
but for the SRAM table of section 3, which is run 18's, and those of
section 5 from run 10, where the comparison with sign-off was made.

1 Analysis
==========

``make power-maps`` is the project's own check of the supply. It runs the
steps below for three windows of the bench: the virus window that the
bench prints, 2,600 cycles of the third frame of the sustained workload,
and 2,600 cycles of the first BIST group.

1. The simulator runs the final netlist to the end of the test, without
   delays, and must pass. A second run dumps the window.
2. The router reads sign-off's typical extraction of the final layout
   (``build/layout/final_rc/typ.spef``) and the dump, and reports the power
   of every cell and SRAM.
3. ``analyze_power_grid`` solves each rail with a source of 10 µm square
   at the ring point nearest each supply pad. Its voltage file holds one
   node for each cell pin and each SRAM terminal.
4. ``write_pg_spice`` writes the same grid with its loads and sources as
   a deck, and ngspice solves it. The solution gives every node of the
   grid, the SRAM pins on Metal4 and the straps on Metal5, TopMetal1 and
   TopMetal2 included.
5. The maps and the summary are drawn from both.

Up to run 10 the router extracted the layout itself in step 2. The
extraction of step 2 is now the one that the layout flow writes for its
final timing and that equals sign-off's own, so the maps and sign-off read
the same parasitics.

The router spreads the current of each SRAM terminal evenly over the
Metal4 nodes of its pins. The deck holds exactly that network, so its
solution must reproduce the router's own voltages. The check fails on any
of the conditions below.

================================================ ==========================================
Condition                                        Seen on run 24
================================================ ==========================================
a cell pin or SRAM pin drops more than 19.2 mV   worst 5.22 mV (bist, VDD, a cell)
the virus draws no more than the workload        51.55 mW against 29.13 mW
an SRAM terminal has no node on its Metal4 pins  all 42 terminals found in each window
deck and router differ by more than 0.01 mV      0.0010 mV on 111,498 common pins a rail
a result, a solution or a picture is missing     none missing
================================================ ==========================================

The 28 VDD and 14 VSS terminals of the SRAMs are compared through their
Metal4 pins, because the deck holds no separate node for a terminal. The
check was seen to fail on bad inputs, on run 10. A planted limit of 0.2%
(2.4 mV) failed every window on its cells, and the virus also on ``VDD!``
of ``u_height_b`` and ``VDD!`` and ``VDDARRAY!`` of ``u_count_b``. A deck
whose sources were planted 1 mV low failed the comparison with the router
by 1.0011 mV. A map step that counted one SRAM fewer failed on 26 of 28
VDD terminals. A layout with the Metal4 to Metal5 vias of ``g_store[9]``
removed stopped in the router's connectivity check.

2 Results per window
====================

The table lists the power of each window of run 24 and its worst drop, at
a cell and at an SRAM pin, on each rail. The windows are those of run 10.

============ ========= ========= ============ ============ ============ ============
Window       Power     SRAMs     VDD cells    VSS cells    VDD SRAMs    VSS SRAMs
============ ========= ========= ============ ============ ============ ============
virus        51.55 mW  26.93 mW  4.93 mV      4.11 mV      2.74 mV      1.71 mV
workload     29.13 mW  9.94 mW   4.05 mV      3.88 mV      1.20 mV      0.86 mV
BIST         38.69 mW  24.82 mW  5.22 mV      4.81 mV      2.21 mV      1.31 mV
============ ========= ========= ============ ============ ============ ============

Run 16's maps, on release 1.1's layout, read 51.38, 28.69 and 38.44 mW for
the three windows, with worst cell drops of 6.28, 6.70 and 7.20 mV on VDD.
Run 18's maps, on release 2.0's layout, read 51.83, 29.29 and 39.06 mW,
with worst cell drops of 8.29, 7.20 and 7.46 mV on VDD. Run 19's maps, on
release 2.1's layout, read 57.84, 33.25 and 42.46 mW, with worst cell
drops of 11.90, 11.95 and 7.00 mV on VDD, where size-16 clock cells stood
at the dead ends of one-sided Metal1 stubs. Run 20's maps, on release
2.2's layout, read 51.72, 28.91 and 38.48 mW, with worst cell drops of
5.69, 5.33 and 5.50 mV on VDD. Run 21's maps, on release 2.3's layout,
read 51.46, 28.96 and 38.60 mW, with worst cell drops of 4.99, 4.62 and
4.63 mV on VDD. Run 22's maps, on release 2.4's layout, read 51.41, 29.22
and 38.73 mW, with worst cell drops of 7.97, 6.88 and 7.03 mV on VDD, all
at one of three rib cells that stood together on the spine. Run 23's maps,
on release 2.5's layout, read 51.53, 29.12 and 38.70 mW, with worst cell
drops of 4.93, 4.05 and 5.86 mV on VDD. On run 24 the clock draws 9.34,
7.84 and 7.30 mW of the three windows (run 23: 9.33, 7.83 and 7.29 mW;
run 18: 9.45, 7.92 and 7.65 mW), and every Metal1 rail
end lies within 13 µm of a stack of its net (run record 20, section 6).
The rib cells that share a band stand 60 µm apart along the spine (plan,
section 3.7). The worst VDD cell is a leaf cell in the spine at the band
of C2 for the virus (``clkbuf_0__01019_``), the tap cell
``clock_top_tap_43`` for the workload and a BIST register in the strip
north of row R4 for the BIST (``bist_read``); the worst VSS cell of the virus is the rib
cell ``clock_top_rib_2``. The worst SRAM pin drops 0.23% of the supply.

3 SRAM supply pins
==================

The table lists the worst drop at the Metal4 pins of each SRAM terminal
of run 18, in mV; run 24's are in the summary report in this folder,
which adds the worst drop on the Metal5 and TopMetal straps over each
macro.

============ ====== ========== ====== ====== ========== ====== ====== ========== ======
SRAM         Virus                    Workload                 BIST
------------ ------------------------ ------------------------ ------------------------
\            VDD!   VDDARRAY!  VSS!   VDD!   VDDARRAY!  VSS!   VDD!   VDDARRAY!  VSS!
============ ====== ========== ====== ====== ========== ====== ====== ========== ======
g_store[0]   0.96   0.88       0.74   0.73   0.64       0.55   1.64   1.32       1.05
g_store[1]   1.34   1.25       1.09   0.77   0.72       0.65   1.15   1.08       0.86
g_store[2]   1.22   1.39       1.06   0.88   0.95       0.74   2.27   1.63       1.27
g_store[3]   1.66   1.86       1.45   1.00   1.02       0.83   1.37   1.43       1.10
g_store[4]   1.64   1.61       1.24   1.14   1.10       0.90   1.54   1.51       1.20
g_store[5]   2.12   2.09       1.59   1.15   1.12       0.92   1.50   1.48       1.16
g_store[6]   1.65   1.62       1.26   1.16   1.10       0.91   1.59   1.61       1.28
g_store[7]   2.16   2.14       1.60   1.17   1.14       0.93   1.56   1.57       1.22
g_store[8]   1.44   1.50       1.12   0.91   0.96       0.76   2.06   1.76       1.38
g_store[9]   1.92   2.02       1.44   1.04   1.04       0.80   1.60   1.60       1.23
u_height_a   1.39   1.25       1.13   0.80   0.69       0.64   0.64   0.60       0.54
u_count_a    2.02   2.03       1.60   1.23   1.10       0.84   0.81   0.91       0.71
u_height_b   2.80   2.36       1.79   1.02   1.00       0.81   1.06   1.03       0.80
u_count_b    2.90   2.51       1.79   1.01   0.99       0.78   1.13   1.14       0.85
============ ====== ========== ====== ====== ========== ====== ====== ========== ======

The background memories are ``g_store[0]`` to ``g_store[9]``, two to a
row from the south, and the grid memories stand in the east column. The
grid bank being filled in the virus window (``u_height_b`` and
``u_count_b``) draws 10.0 mW in each macro and has the worst pins of the
chip. In the BIST window the three macros of the first group
(``g_store[0]``, ``[2]`` and ``[8]``) draw 8.27 mW each and lead.

4 Maps
======

Each window has four pictures on the scale of its own worst drop, and a
drop over the limit would show white. The pictures in this folder are
those of the release 2.6 build (run 24).

=========================== ================================================================
Picture                     Content
=========================== ================================================================
``WINDOW_VDD.png``          VDD drop at the cell pins and at the SRAM pins on Metal4, with
                            the SRAM outlines and the feed points
``WINDOW_VSS.png``          the same for VSS
``WINDOW_sram_VDD.png``     VDD drop in three panels: SRAM pins on Metal4, the Metal5
                            straps, the TopMetal1 and TopMetal2 straps and ring
``WINDOW_sram_VSS.png``     the same for VSS
=========================== ================================================================

``WINDOW`` is ``virus``, ``workload``, ``bist`` or ``virus_scaled``
(section 6). The summary report holds the tables of sections 2 and 3 with
two decimals and the verdict.

The timed virus run (``make power-timed``) failed on runs 17, 18 and 19,
where the bench's check of the output port fired, because the pads put
``out_clk`` before the bench's sampling mark and the data, behind the hold
cells of a zero-cycle hold check, after it (run record 19, section 6).
With the output port's hold relation of release 2.2 the data carry no hold
cells, and the timed run passes on runs 20, 21 and 23. It failed on run
22, whose ``out_clk`` register drove its pad from 1,548 µm away, so that
the pin rose after the bench's sampling mark at 4.854 ns after the core
edge. From run 23 the registers that drive the output pads stand beside
them (plan, section 5.2), and the pin rises 3.747 ns after the core
clock's edge at its pad at the typical corner (static timing on sign-off's
extraction; release 2.5). The timed summary report in this folder is run
24's: 52.45 mW with the layout's delays against 51.55 mW without (+0.90
mW, 1.7%), and the timed run passes on run 24 too.

5 Power against sign-off (run 10)
=================================

Sign-off reads 58.5 mW for the virus window of run 10, and the own maps
read 51.3 mW. The comparison below was made on run 10 and has not been
repeated. On run 15 sign-off reads 58.56 mW for the same window, where the
own maps of run 15 read 50.68 mW. On run 18 sign-off reads 60.00 mW for
the same window, and the own maps of run 18 read 51.83 mW. The inputs of
the two analyses on run 10 are listed below.

==================== ============================================ ==============================================
Input                Sign-off                                     Own maps
==================== ============================================ ==============================================
power engine         OpenROAD, ``sta::instance_power``            the router, ``report_power``
activity             Verilator on a flattened netlist, zero       the simulator on the final netlist, zero
                     delay, one transition a net and time step    delay, a VCD of the window
window               86,157 to 110,898 ns                         86,170 to 110,911 ns
parasitics           OpenRCX with the kit's rules, typical SPEF   the router's extraction, platform rules
cell Liberty         platform copy, typical, revision 0.1.3       kit, revision 0.1.4, on run 10
constraints          port loads and drivers only, no clocks       ``func`` with propagated clocks
==================== ============================================ ==============================================

Both activities leave glitches out, so glitches do not explain the gap.
Each input was swapped in turn on the same layout, and the table gives the
virus power after each swap.

========================================================== ========== =================
Analysis                                                   Virus      Scan flops, int.
========================================================== ========== =================
own maps as recorded for run 10                            51.30 mW   10.12 mW
platform cell Liberty                                      51.31 mW   10.13 mW
and sign-off's SPEF                                        50.65 mW   10.13 mW
and sign-off's activity                                    50.52 mW   10.10 mW
and sign-off's SRAM Liberty and port constraints           50.52 mW   10.10 mW
and OpenROAD's power engine (sign-off's own analysis)      58.51 mW   18.06 mW
OpenROAD without the unconditional internal power tables   48.50 mW   8.10 mW
========================================================== ========== =================

With every input of sign-off the router still reads 50.5 mW, and OpenROAD
then reads sign-off's 58.51 mW exactly. The gap of 7.2 mW is thus 8.0 mW
of power engine, less 0.65 mW of parasitics and 0.13 mW of activity.
Of the 8.0 mW, 7.96 mW lie in the internal power of the scan flops,
``sg13g2_sdfrbpq_1`` above all (17.40 against 9.72 mW). Their Liberty
gives the internal power of the clock pin and of Q in tables for states of
the inputs and, beside them, one table without a condition. OpenROAD
weights the unconditional table in every state, beside the conditional one
that holds. With the unconditional tables taken out of a copy of the
Liberty, OpenROAD reads 48.5 mW, below the router, which fits a router
that takes them only for the states that no conditional table covers.
Which reading the Liberty means was not settled.

The maps of run 15 read the platform Liberty and sign-off's extraction,
the first two swaps of the table, so the two analyses no longer differ in
their parasitics. The part of the power engine was not measured again.

The timed virus run takes the delays of the routed layout at the typical
corner from an SDF written by the router's ``write_sdf`` with its own
extraction (``make power-timed``). The bench passes with them, and the
window is the same. The table compares the two runs of run 10. The timed
run was not repeated on run 15.

============ ============ ============ ==========
Figure       Zero delay   Timed        Change
============ ============ ============ ==========
total        51.31 mW     52.29 mW     +0.98 mW
register     11.05 mW     11.47 mW     +0.42 mW
logic        2.58 mW      3.21 mW      +0.63 mW
clock        8.33 mW      8.33 mW      0.00 mW
SRAMs        26.93 mW     26.86 mW     -0.07 mW
pads         2.43 mW      2.43 mW      0.00 mW
VDD drop     7.61 mV      7.63 mV      +0.02 mV
VSS drop     5.93 mV      5.95 mV      +0.02 mV
============ ============ ============ ==========

Glitches and delayed edges add 0.98 mW (1.9%) to the virus, which neither
sign-off nor the own maps count. They are not the cause of the 7.2 mW gap.
The timed run reported 220 timing check violations. Of these, 115 fall in
the first 7.4 ns of the random start and 103 on the first stages of the
two pointer synchronizers of the link FIFO. The other two are setup misses
of 28 and 11 ps at ``read_data[10]`` of ``g_store[6]``, at 73.8 and
117.4 µs, outside the window. These two were not investigated. Sign-off's
timing of run 10 passes.

6 Virus at the sign-off power
=============================

Until the two power engines of section 5 agree, the grid must also hold
the sign-off reading of the virus window. The ``virus_scaled`` run of
``make power-maps`` maps the virus window with the power of every
instance multiplied by one factor, standard cells, SRAMs and pads alike,
so that the currents on the grid add up to sign-off's total. It reads the
activity dump and the window of the virus run and simulates nothing of
its own.

The factor is ``power_mw`` of ``occupancy_chip`` in ``runs/signoff.csv``
over ``power_total_mw`` of the virus run. Another file can be named with
``POWER_SCALE_CSV``. The step stops with an error if the row is missing,
repeated or no number, or if the factor lies outside 1.0 to 2.0. It was
seen to stop on a copy of the file without the row, on a value of
``58.5x``, on a repeated row and on totals of 45 and 120 mW (factors 0.89
and 2.37). The result file of the run holds the factor (``power_scale``),
the total before scaling (``power_unscaled_mw``) and the scaled powers.

The table compares the two runs of ``make power-maps`` in the release
2.0 build (run 18's layout, ``build/layout/final.odb`` of the clean
checkout of commit f2d3f7a). The factor is 1.157675, from sign-off's
60.00 mW over 51.8280 mW.

============ ========= ========= ============ ============ ============ ============
Window       Power     SRAMs     VDD cells    VSS cells    VDD SRAMs    VSS SRAMs
============ ========= ========= ============ ============ ============ ============
virus        51.83 mW  26.93 mW  8.29 mV      6.99 mV      2.90 mV      1.79 mV
virus_scaled 60.00 mW  31.17 mW  9.60 mV      8.10 mV      3.36 mV      2.08 mV
============ ========= ========= ============ ============ ============ ============

The grid is a linear network, so every drop grows by the factor and the
worst places stay those of section 2. The worst cell drop is 0.80% of the
supply against the limit of 1.6%, 9.6 mV below it, and the worst SRAM
pin is ``VDD!`` of ``u_count_b`` at 0.28%. The current sources of the
scaled decks add up to 60.00 mW at 1.2 V on each rail, and the decks agree
with the router's voltages to 0.0013 mV.

Note that the scaling spreads the difference over all loads in proportion
to their own power. Section 5 places it in the internal power of the scan
flops, so the scaled case overstates the SRAM currents and may understate
the drop where scan flops are dense. The pictures of the case are
``virus_scaled_VDD.png`` and the others of section 4, and the summary
report lists it beside the three windows.

7 Not covered
=============

The limits of the analysis are listed below.

- The feed points are ideal, without pad, bond wire or package resistance.
- The drop is static. Dynamic drop and decoupling are not analysed.
- The router models an SRAM's own supply mesh as even loads on its pin
  nodes. The drop inside a macro is not known.
- On run 10 sign-off read 3.3 mV (0.27%) at 58.5 mW where the own maps
  read 7.61 mV at 51.3 mW. Sign-off sets the kit's sheet resistance of each
  layer and feeds the grid through pins, while the own analysis reads the
  platform's wire resistances before it solves. The difference was not
  traced further. On run 16 sign-off reads 3.35 mV at 59.49 mW, and the
  own maps of run 16 read 6.28 mV at 51.38 mW. On run 18 sign-off reads
  3.32 mV on VDD and 2.42 mV on VSS at 60.00 mW, at the same two clock
  buffers as the own maps, which read 8.29 and 6.99 mV at 51.83 mW.
