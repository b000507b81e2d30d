.. ============================================================================
.. integration.rst    hand-off views, pads, board timing, test and power
.. ============================================================================

=========================================
Occupancy processor: integration notes
=========================================

The occupancy processor is a full chip in IHP SG13G2, 3,137.28 um square,
with 64 pads, 14 SRAM macros and one flat core clocked at 103 MHz. It is
handed over as a finished die with its pad ring, bond pads, seal ring and
fill, so the package and the board connect to its bond pads only. These
notes give what the package, board and test engineers need beside the
hand-off views. The functions at the pins are specified in the interface
description, which is cited by section where the detail is needed.

These notes describe the release that the README names, release 2.7. It
is run 25, built from commit ``43e412f`` in a clean checkout with an empty
build folder, and its sign-off, the project's own checks and the hand-off
views come from that one build (Occupancy processor: run 25, clock nets
in the ECO rounds (release 2.7)). Every figure below names the run that
produced it, and section 8 gives its source. At the pins the chip behaves
as the interface description states. The pad table of section 2.1 is run
19's, since the pad table's script stops on the bond pad's supply
terminal; the pads have not moved since.

1 Views
=======

1.1 Files
---------

``make handoff`` writes the hand-off views into build/handoff and ends with
a manifest of their sizes and SHA-256 sums. Each view can also be built
alone by naming its file, for example
``make build/handoff/occupancy_chip.lef``. The views are made from the
final layout, so ``make handoff`` first brings the layout stages up to date
when their inputs have changed, and ``make handoff-clean`` removes the
folder. The table lists the views that it makes, and only the files listed in the
manifest are views.

================================ ============================================================ ====================
File                             Content                                                      Covers
================================ ============================================================ ====================
``occupancy_chip.gds``           final GDS with fill, seal ring and bond pads                 whole die
``occupancy_chip.v``             final netlist without fill, corner, pad filler and bond      every mode
                                 pad cells, which have no logic
``occupancy_chip.lef``           abstract of 3,137.28 x 3,137.28 um with 44 pins on the bond  whole die
                                 pads (TopMetal2), every layer blocked over the die
``occupancy_chip_<corner>.lib``  timing model of the chip, one file per corner                three corners, func
``occupancy_chip_<corner>.spef`` parasitics of sign-off's extraction, one file per corner     one corner each
``occupancy_chip_<mode>.sdc``    flat constraints of one mode, clocks propagated              func, shift, bist
``MANIFEST.txt``                 size and SHA-256 of every view                               --
================================ ============================================================ ====================

The hand-off GDS and netlist are copies of the final layout's files, and
the netlist is written by the layout's finish stage. The table gives the
sums of the release's files, and the GDS is the one that its sign-off
read.

====================== ====================================================================
File                   SHA-256, run 25
====================== ====================================================================
``occupancy_chip.gds`` ``42ca7ceffb9e81ac97ec310cdd7e8eb55d2749d49f3bae5efee654f682791b9c``
``occupancy_chip.v``   ``14f33da0a3721d88b3eae79c1dd235230c8b4e29510d22595dea2b8e2f4f5e18``
====================== ====================================================================

The 44 pins are the 40 signal pins and one pin for each supply net, which
has six bond pads. The core's north-east corner holds a 300 x 300 um
keep-out, from (2,444.16, 2,440.50) to (2,744.16, 2,740.50) um, in which
the GDS of run 25 has no shape below TopMetal1 (own check).

1.2 Corners and modes
---------------------

The Liberty files, the SPEF files and sign-off use the three corners
below. The SRAMs have no fast view at -40 C, so their -55 C view stands in
at the fast corner.

=================== ========= ======== ======== =================================
Corner              Core      I/O      Temp     Role
=================== ========= ======== ======== =================================
``slow_1p08V_125C`` 1.08 V    3.0 V    125 C    worst setup
``typ_1p20V_25C``   1.20 V    3.3 V    25 C     power and IR drop
``fast_1p32V_m40C`` 1.32 V    3.6 V    -40 C    worst hold
=================== ========= ======== ======== =================================

Each mode has its own constraints, which hold the mode pins by case
analysis.

========= ============= =========== =========== ========================= ==============================
Mode      ``scan_mode`` ``scan_en`` ``bist_en`` ``core_clk``              Use
========= ============= =========== =========== ========================= ==============================
func      0             0           0           9.708 ns (103 MHz)        normal operation
shift     1             free        0           40.0 ns (25 MHz)          scan shift and capture
bist      0             0           1           9.708 ns (103 MHz)        memory BIST
========= ============= =========== =========== ========================= ==============================

Each SPEF file is the final layout's extraction with the kit's nominal
rules. It was compared with sign-off's own extraction in runs 14 to 16 and
19, where only header lines differed, and not on run 25. Sign-off scales the capacitance by
1.12 at the slow corner and 0.88 at the fast one, and the files carry that
scaling in their ``*C_UNIT`` line (1.12 PF, 1.0 PF and 0.88 PF), so a
reader must honour the unit of the header.

The timing models are written in func mode only. They are made from the
constraints without the board's driving cell, so that their input arcs are
tables over the transition at each pin, which the integrating design sets.
The models of the release read the flow platform's cell Liberty, as
sign-off does, and the SPEF file of their own corner. They were not
compared with sign-off's timing.

2 Pad ring
==========

2.1 Pads
--------

.. include:: pad_ring.rst

2.2 Supply pads and currents
----------------------------

The core runs from VDD and VSS at 1.2 V and the pad ring from IOVDD and
IOVSS, with six pads each (table of section 2.1). The current of each core
supply pad is estimated as the core power divided by 1.2 V and shared
equally over the six pads. The pad cells' own power is left out, as in the
IR analysis of sign-off, and would add at most 0.26 mA to each pad. The VSS
pads return the same current as the VDD pads.

=================================== =============== ============== =================== ========
Case                                Core power      Rail current   Each pad, estimate  Run
=================================== =============== ============== =================== ========
power virus, sign-off               59.73 mW        49.8 mA        8.30 mA             run 25
power virus, own maps               51.55 mW        43.0 mA        7.16 mA             run 25
sustained workload, own maps        29.13 mW        24.3 mA        4.05 mA             run 25
memory BIST, own maps               38.69 mW        32.2 mA        5.37 mA             run 25
=================================== =============== ============== =================== ========

The sharing is not equal in the layout. Sign-off's IR analysis of the virus
feeds each rail at six ideal points on the core ring, one for each pad, and
its branch currents at those points split the rail current as below. Pad
numbers are those of section 2.1. The points are at equal voltage and carry
no pad, bond wire or package resistance, so the split on the board will
differ.

==== ================= ====== ====== ================ ========
Pad  Instance          Net    Edge   Virus share      Run
==== ================= ====== ====== ================ ========
2    ``u_pad_vdd_s0``  VDD    south  6.15 mA          run 25
17   ``u_pad_vdd_s1``  VDD    south  9.59 mA          run 25
34   ``u_pad_vdd_e0``  VDD    east   10.32 mA         run 25
37   ``u_pad_vdd_e1``  VDD    east   7.56 mA          run 25
44   ``u_pad_vdd_w1``  VDD    west   7.58 mA          run 25
63   ``u_pad_vdd_w0``  VDD    west   7.02 mA          run 25
3    ``u_pad_vss_s0``  VSS    south  5.06 mA          run 25
20   ``u_pad_vss_s1``  VSS    south  8.59 mA          run 25
35   ``u_pad_vss_e0``  VSS    east   10.32 mA         run 25
38   ``u_pad_vss_e1``  VSS    east   9.42 mA          run 25
43   ``u_pad_vss_w1``  VSS    west   6.49 mA          run 25
62   ``u_pad_vss_w0``  VSS    west   8.34 mA          run 25
==== ================= ====== ====== ================ ========

No report gives the IOVDD and IOVSS currents. Sign-off does not analyse
these nets, because they feed no logic cell or macro, and the output
drivers' current into the 5 pF loads is not computed anywhere in the flow.

3 Board conditions and interface timing
=======================================

3.1 Board conditions
--------------------

The constraints assume the board below. Budgets at the inputs are
arrival times after the clock edge at the chip's pins, and budgets at the
outputs are the time the receiver needs before its capturing edge.

=============================== =============================================================== ===========
Condition                       Value                                                           Modes
=============================== =============================================================== ===========
input drivers                   an ``sg13g2_IOPadOut16mA`` output pad on every input            all
output loads                    5.0 pF on every output                                          all
clock uncertainty               0.3 ns for setup, 0.05 ns for hold                              all
derates                         0.95 early, 1.05 late                                           all
``link_clk``                    10.0 ns, asynchronous to ``core_clk``                           func, bist
``out_clk``                     ``core_clk`` divided by four, 38.832 ns                         func, bist
link inputs                     at most 4.5 ns and at least 0.0 ns after rising ``link_clk``    func, bist
report outputs                  17.0 ns of setup and 0.0 ns of hold at rising ``out_clk``       func, bist
reset pins                      at most one core period (9.708 ns) from the pin, no hold check  func, bist
scan pins and BIST flags        at most one core period, no hold check                          func, bist
tester inputs                   at most 16.0 ns and at least 0.0 ns after rising ``core_clk``   shift
tester outputs                  16.0 ns of setup and 0.0 ns of hold at rising ``core_clk``      shift
=============================== =============================================================== ===========

The link inputs are ``link_valid``, ``link_data`` and ``link_rst_n``, which
takes the link budget and is bounded as a reset as well. The report outputs
are ``out_valid`` and ``out_data``. In shift every input but ``core_clk``
is a tester input and every output a tester output, and the link domain
runs on ``core_clk``. ``scan_mode`` and ``bist_en`` are held by case
analysis in every mode, so they are never timed and must be static while
``core_clk`` runs (Interface description, section 1.2).

3.2 Slack at the interfaces
---------------------------

The table gives the worst slack of each interface in ns, run 25, from
``make interface-timing``. In func and bist the scan outputs are held low
and carry no path. Setup includes recovery at the reset pins and hold
includes removal. For every interface setup is worst at the slow corner and
hold at the fast corner, which are the corners given. A dash marks a check
that the mode does not make, because the path has no hold relation or its
pin is held.

================== ========================== ======== ======== ======== ======== ======== ========
Interface          Pins                       func     func     bist     bist     shift    shift
                                              setup    hold     setup    hold     setup    hold
================== ========================== ======== ======== ======== ======== ======== ========
link inputs        ``link_data, link_valid``  +1.698   +0.484   +1.698   +0.484   +20.650  +0.257
link reset         ``link_rst_n``             +1.996   --       +1.996   --       +19.392  +0.196
core reset         ``core_rst_n``             +5.309   --       +5.309   --       +15.970  +0.319
report outputs     ``out_data, out_valid``    +10.989  +9.047   +10.989  +9.047   +16.841  +1.941
output clock       ``out_clk``                --       --       --       --       +17.196  +1.993
scan inputs        ``scan_in``                +5.227   --       +5.227   --       +20.962  +0.242
scan enable        ``scan_en``                --       --       --       --       +12.841  +0.357
scan outputs       ``scan_out``               --       --       --       --       +14.472  +2.060
BIST flags         ``bist_done, bist_fail``   +3.797   --       +3.797   --       +15.819  +2.373
================== ========================== ======== ======== ======== ======== ======== ========

The smallest setup slack at an interface in func and bist, +1.698 ns, is
the path from ``link_valid`` to the link receiver's capture flop, and the
bound from ``link_rst_n`` to the link reset synchronizer follows at +1.996
ns. Both paths carry delay cells for scan shift, where the link domain
runs on ``core_clk`` and the pins are tester inputs with a 0.0 ns minimum
against the tree's insertion delay (shift hold +0.257 ns at the link
inputs and +0.196 ns at ``link_rst_n``). The board must therefore keep
``link_rst_n`` within the link budget like the other link inputs. The
report outputs carry no hold cells since the port's hold relation follows
its launch phase (section 4.1). In func
``out_clk`` is the clock of the report outputs and not a timed endpoint.

4 Clocks, output port and resets
================================

4.1 Output clock and data
-------------------------

``out_clk`` is ``core_clk`` divided by four, high for two core cycles and
low for two. ``out_data`` and ``out_valid`` leave on the core edge one cycle
after ``out_clk`` rises and are captured by the receiver on the next rising
``out_clk``, three core cycles later (Interface description, section 5.1).
The constraints time this with a multicycle of three core cycles for setup,
and check hold against the rising ``out_clk`` one core period before the
data leave, since the port changes only on the edge after ``out_clk``
rose. While ``bist_en`` is high the port is held in reset, so the memory
BIST mode takes the same relation. The testbench asserts the phase in func,
and the port phase run (``make port-phase``) in the BIST.

The window at the pins follows from the worst report-output paths of
run 25 in func, with the derates of the constraints and without the clock
uncertainty.

=================================================== ============ =========== ========
Figure                                              Value        Corner      Run
=================================================== ============ =========== ========
``core_clk`` pin to ``out_clk`` pin, early          5.79 ns      slow        run 25
``core_clk`` pin to ``out_data[5]`` pin, late       6.80 ns      slow        run 25
``core_clk`` pin to ``out_clk`` pin, late           2.65 ns      fast        run 25
``core_clk`` pin to ``out_valid`` pin, early        1.97 ns      fast        run 25
setup before the capturing ``out_clk`` edge         28.11 ns     slow        run 25
hold after the capturing ``out_clk`` edge           9.03 ns      fast        run 25
=================================================== ============ =========== ========

The outputs change at the latest 9.708 + 6.80 - 5.79 = 10.72 ns after a
rising ``out_clk``, which leaves 38.832 - 10.72 ns of setup before the next
one. They change at the earliest 9.708 + 1.97 - 2.65 ns after a rising
``out_clk``, and that is the hold after the edge that captured the previous
byte. Board skew between ``out_clk`` and the data lines comes off both
margins.

4.2 Resets
----------

Both reset pins are asserted asynchronously and released through a
synchronizer in each clock domain. The minimum low times below hold with
both clocks running, and 8 ``link_clk`` cycles are 80 ns at the 10.0 ns link
period.

================== ========================== ==================================================================
Reset              Minimum low time           Clears
================== ========================== ==================================================================
``core_rst_n``     8 ``link_clk`` cycles      every flop of both domains, registers to their reset values, learning requested
``link_rst_n``     8 ``link_clk`` cycles      the link domain, the link FIFO and the packet in flight, and the current frame ends as incomplete
================== ========================== ==================================================================

Leaving BIST restarts the chip as ``core_rst_n`` does, with a later start
of the link (sections 4.3 and 5.2). At power-up both clocks must run before
``core_rst_n`` rises, and the mode pins must be at func. ``link_rst_n`` can
stay high, because ``core_rst_n`` clears the link domain too. What a link
reset does to a packet that is crossing the link FIFO is given in the
Interface description, section 6.1.

4.3 Link restart
----------------

What the receiver does with a burst that runs across the release of a
reset, and how long the matcher must then hold ``link_valid`` low, is given
in the Interface description, sections 2.3, 6.1 and 6.2. A matcher that
holds ``link_valid`` low for three ``link_clk`` cycles after ``core_rst_n``
or ``link_rst_n`` rises meets these rules. After a BIST it must hold
``link_valid`` low for longer, counted from the restart of ``core_clk``.
After ``core_rst_n`` and after BIST the chip learns the background before
it reports points (Interface description, section 3.2).

5 Test
======

5.1 Scan
--------

Every flop of the final netlist is a scan flop on one of four chains of
equal length within one flop. The scan flush check of run 25 shifted a
pattern through the final netlist and found the lengths below, with all
6,805 flops of the design on the chains and no flop left without scan. The 102 spare flops are
scan cells as well but take no chain (section 5.3).

====== ================ ================= ================ ========
Chain  Input            Output            Flops            Run
====== ================ ================= ================ ========
0      ``scan_in[0]``   ``scan_out[0]``   1,702            run 25
1      ``scan_in[1]``   ``scan_out[1]``   1,701            run 25
2      ``scan_in[2]``   ``scan_out[2]``   1,701            run 25
3      ``scan_in[3]``   ``scan_out[3]``   1,701            run 25
====== ================ ================= ================ ========

The pins take the levels below in scan.

==================================== ================= ================= ==============================================
Pin                                  Shift             Capture           Note
==================================== ================= ================= ==============================================
``scan_mode``                        1                 1                 static while ``core_clk`` runs
``scan_en``                          1                 0                 timed as a tester input
``bist_en``                          0                 0                 static
``core_clk``                         40 ns period      40 ns period      scan clock for every flop
``core_rst_n``, ``link_rst_n``       high              high              reach the flops directly in scan
``link_clk``                         unused            unused            can be held low
==================================== ================= ================= ==============================================

A scan test sets ``scan_mode`` with ``core_clk`` stopped and then shifts at
25 MHz with ``scan_en`` high. Each rising ``core_clk`` moves every chain by
one flop, so a bit applied at ``scan_in`` before a rising edge appears at
``scan_out`` after as many edges as the chain has flops, and loading or
unloading the chains takes 1,700 cycles (68.00 us). The flush check samples ``scan_out`` on the
falling edge. For capture ``scan_en`` goes low for one or more ``core_clk``
cycles at the same 40 ns period, and then high again to unload while the
next pattern is loaded. The shift constraints leave ``scan_en`` free, so
the shift and capture paths are timed alike (section 3.2).

In scan mode every reset synchronizer is bypassed (Interface description,
section 6.3), so a reset pin that falls clears the flops at once.

The ``scan_out`` pins follow the chains only while ``scan_mode`` is high.
In func and bist they are held low, so a board may leave them unconnected
or tie them to a shared net (Interface description, section 1.2). Each
chain reaches its pad through an AND gate with ``scan_mode``
(``scan_out_gate_0`` to ``_3``).

5.2 Memory BIST
---------------

The BIST runs March C- on all 14 memories in five groups, one after
another. Each group draws at most 429 pJ a cycle, the grid bank's figure in
the power virus, and the groups are listed in the Interface description,
section 6.2. The steps are as follows.

======= ==================================================== =========================================================
Step    Pins                                                 Rule
======= ==================================================== =========================================================
entry   ``scan_mode`` 0, ``scan_en`` 0, ``bist_en`` rises    at least 8 ``link_clk`` cycles after ``core_rst_n`` rises
run     ``bist_en`` high, both clocks running                every unit but the BIST held in reset, the link takes no word
done    ``bist_done`` rises                                  ``bist_fail`` high when a memory miscompared
exit    ``bist_en`` falls after ``bist_done``                the chip restarts when ``core_clk`` runs again (section 4.3)
======= ==================================================== =========================================================

The test takes 51,240 core cycles in the RTL testbench and in the
gate-level run of run 25's final netlist, which is 497.4 us at 9.708 ns.
The flags are timed as asynchronous outputs, so the tester should read
them as levels once ``bist_done`` is high. They keep their levels after
``bist_en`` falls until ``core_clk`` runs again (Interface description,
section 6.2). After BIST the memories hold the test's last pattern.

5.3 Spare cells
---------------

The netlist and the GDS of run 25 hold 51 groups of spare cells for
metal-only changes (plan, section 5.5), 969 cells and 14,250 um2 in all. Their
instances are named ``spare_*``, for example ``spare_0_sdfrbpq_1_1``, and
each group holds two flops, thirteen gates and buffers and four tie cells.
Every input of a spare is tied low and every output is left open, so no
spare drives a net of the design. The 102 spare flops are held in reset
with their scan enable and scan input low. They take no place in a scan
chain, so the chains of section 5.1 and any test patterns stay as they
are. They hang on the clock tree like any other register, 2 of them in
the link domain, within its region, and the rest on ``core_clk``, and their clock pins are
counted in the power of section 6. The unused spare cells change nothing
at the pins, and the timing models and constraints of the hand-off carry
no entry for them.

6 Power and IR drop
===================

Power and static IR drop were computed at the typical corner for three
windows. Sign-off analyses the power-virus window only, with extracted
parasitics and activity from a gate-level run without cell delays. The
project's own maps add the sustained workload and the BIST, with zero-delay
activity, sign-off's typical extraction and feed points without pad or
package resistance. A fourth case of the own maps takes the virus window
with every load scaled to sign-off's power reading (doc/ir, section 6). The
limit is 1.6% of the supply, 19.2 mV on each 1.2 V rail.

====================== ===================== ========== ========== ========= ================ ================ ========
Case                   Window (ns)           Total      Memories   Pads      VDD drop         VSS drop         Run
====================== ===================== ========== ========== ========= ================ ================ ========
virus, sign-off        86,157 to 110,898     59.73 mW   26.91 mW   1.87 mW   2.92 mV, 0.24%   2.28 mV, 0.19%   run 25
virus, own maps        86,170 to 110,911     51.55 mW   26.93 mW   1.87 mW   4.93 mV, 0.41%   4.11 mV, 0.34%   run 25
workload, own maps     1,547,305 to          29.13 mW   9.94 mW    1.87 mW   4.05 mV, 0.34%   3.89 mV, 0.32%   run 25
                       1,572,046
BIST, own maps         137,135 to 162,376    38.69 mW   24.82 mW   0.03 mW   5.22 mV, 0.44%   4.79 mV, 0.40%   run 25
virus scaled, own maps 86,170 to 110,911     59.73 mW   31.20 mW   2.16 mW   5.71 mV, 0.48%   4.76 mV, 0.40%   run 25
====================== ===================== ========== ========== ========= ================ ================ ========

The virus draws more than the workload and the BIST, and the BIST has the
worst drop of the own maps in the three windows, 5.22 mV on VDD at a flop
of the memory BIST (``bist_read``). The scaled virus reaches 0.48% of the
supply on VDD, below the limit. Its worst pins are clock cells: on VDD the
first leaf cell behind the divider's stage-4 clock gate
(``clkbuf_0__01019_``, at 1740.0, 1795.1 um), and on VSS the rib cell
``clock_top_rib_2`` on the spine.

7 Known limitations
===================

The open points of the chip's status bear on integration as follows.

- The whole sign-off of run 25 passed, and so did every own check of the
  release build. The skew over flops and macro clock pins reads
  0.381 ns in every mode at the slow corner, against the
  specification's 0.7 ns and above the plan's own goal of 0.35 ns.
- The kit's stricter antenna deck, which counts a driver's or a diode's
  diffusion only from the layer whose metal joins it to the gate, reads 0
  markers in all 31 rules on the GDS of run 25.
- Sign-off's antenna check reads the SRAMs and the pad cells as abstracts,
  so it sees neither their own metal nor their gates. The layout gives
  their pins antenna diodes by the rules of the plan, section 5.8, and
  the project's diode check holds run 25 to them.
- A link reset counts one packet in ``packet_errors`` where it loses
  several: a packet behind the packet in flight, or a second packet in the
  last link cycles before the fall (Interface description, section 6.1).
- Hold is met against the input budgets at the pins, with 472
  hold cells in run 25. Sign-off covers only link inputs that change at or
  after their ``link_clk`` edge at the pins, the 0.0 ns minimum of
  section 3.1.
- Sign-off leaves out the pad cells' own current in the IR analysis and
  does not analyse IOVDD and IOVSS. It checks no antenna rule at the inputs
  of the bond pads and the output pads, whose LEF has no gate area. Its
  DRC treats a bond pad and its I/O cell as black boxes, so it does not
  judge the shapes where the two meet.
- No scan test patterns exist, and the testbench does not exercise scan
  mode. The chains were checked by the flush of section 5.1 alone, and
  capture was timed but never simulated.

8 Sources of the figures
========================

The figures were read from the reports below, in the build folder of the
release checkout. A later run replaces them by reading the same reports
and rebuilding the pad table with ``make pad-table PAD_TABLE_RUN="run N"``.

=============================== =========================================================================== ========
Figures                         Read from                                                                   Run
=============================== =========================================================================== ========
views and their sums            build/handoff/MANIFEST.txt and build/handoff/logs                           run 25
sums of the GDS and netlist     build/layout/final.gds and final.v                                          run 25
pad table (section 2.1)         build/layout/final.def through flow/pad_table.py                            run 19
keep-out                        flow/check_keepout.py on the final DEF and GDS                              run 25
sign-off verdict, virus power   build/signoff/occupancy_chip/report.json, its power and ir                  run 25
and IR drop                     folders
share of each supply pad        branch currents into each feed point in VDD.current.csv and
                                VSS.current.csv of that ir folder                                           run 25
own power maps                  the power summary in doc/ir, from build/power                               run 25
slack at the interfaces         build/layout/interface_timing.rpt (``make interface-timing``): worst path   run 25
and output window               from or to each interface's pins in OpenROAD, one session a mode and
                                corner, on the final DEF and sign-off's parasitics, with propagated
                                clocks, on-chip variation and recovery checks as in sign-off
hold cells                      build/layout/final.v, instances named ``hold``                              run 25
spare cells                     build/layout/spare_cells.log, and final.v, instances named ``spare_``       run 25
scan chains                     build/gate/scan-flush.log (``make scan-flush``)                             run 25
outputs after reset             build/gate/reset-x.log (``make reset-x``)                                   run 25
BIST cycles                     sign-off's bench figure and build/gate/bist-gate.log                        run 25
=============================== =========================================================================== ========

Where a class of the layout flow's final timing report holds a single
interface, the interface slacks agree with it within 0.004 ns at the
corners of section 3.2 and within 0.017 ns at the others. Most of its
classes join several interfaces, such as both reset pins. The sessions
are needed because the path reports of sign-off keep five paths a group
and its endpoint tables only the worst path at each endpoint, which hides
some interface paths.
