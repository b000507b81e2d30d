.. ============================================================================
.. integration.rst    hand-off views, pads, board timing, test and power
.. ============================================================================

=========================================
Occupancy processor: integration notes
=========================================

The occupancy processor is a full chip in IHP SG13G2, 3,137.40 um square,
with 64 pads, 14 SRAM macros and one flat core clocked at 103 MHz. It is
handed over as a finished die with its pad ring, bond pads, seal ring and
fill, so the package and the board connect to its bond pads only. These
notes give what the package, board and test engineers need beside the
hand-off views. The functions at the pins are specified in the interface
description, which is cited by section where the detail is needed.

Every figure below names the layout run that produced it. All are from
run 10 (commit ``f56f149``), the layout that passed the whole sign-off.
Section 8 lists the report behind each group of figures, so that a later
run can replace them.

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
folder. The table lists the views made from the final layout of run 10.

======================================= ============================================================ ====================
File                                    Content                                                      Covers
======================================= ============================================================ ====================
``occupancy_chip.gds``                  final GDS with fill, seal ring and bond pads                 whole die
``occupancy_chip.v``                    final netlist, with the bond pads left out (they have no     every mode
                                        logic)
``occupancy_chip.lef``                  abstract of 3,137.4 x 3,137.4 um with 44 pins on the bond    whole die
                                        pads (TopMetal2), every layer blocked over the die
``occupancy_chip_<corner>.lib``         timing model of the chip, one file per corner                three corners, func
``occupancy_chip.spef``                 parasitics of one extraction with the kit's nominal rules    three corners
``occupancy_chip_<mode>.sdc``           flat constraints of one mode, clocks propagated              func, shift, bist
``MANIFEST.txt``                        size and SHA-256 of every view                               --
======================================= ============================================================ ====================

The GDS is the file that sign-off judged (SHA-256 ``534b89f3...``), and the
netlist is the final one without bond pads (commits ``cfb9f7e`` and
``3774209``), which leave the layout unchanged.

The 44 pins are the 40 signal pins and one pin for each supply net, which
has six bond pads. The core's north-east corner holds a 300 x 300 um
keep-out, from (2,444.16, 2,444.28) to (2,744.16, 2,744.28) um, in which
the final GDS has no shape below TopMetal1 (own check, run 10).

1.2 Corners and modes
---------------------

The Liberty files and sign-off use the three corners below. The SRAMs have
no fast view at -40 C, so their -55 C view stands in at the fast corner.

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

The timing models are written in func mode only. They are made from the
constraints without the board's driving cell, so that their input arcs are
tables over the transition at each pin, which the integrating design sets.
The models of run 10 read the kit's standard-cell Liberty and the one
nominal SPEF at every corner. Sign-off reads the flow platform's Liberty
for the kit and scales the extracted capacitance by 1.12 at the slow corner
and 0.88 at the fast one, so the models are not sign-off's timing. Neither
the models nor the SPEF were compared with sign-off, and the same scaling
can be applied to the SPEF where an integrating design needs those corners.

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
IR analysis of sign-off, and would add at most 0.34 mA to each pad. The VSS
pads return the same current as the VDD pads.

=================================== =============== ============== =================== ========
Case                                Core power      Rail current   Each pad, estimate  Run
=================================== =============== ============== =================== ========
power virus, sign-off               56.54 mW        47.1 mA        7.85 mA             run 10
power virus, own maps               48.87 mW        40.7 mA        6.79 mA             run 10
sustained workload, own maps        26.16 mW        21.8 mA        3.63 mA             run 10
memory BIST, own maps               37.79 mW        31.5 mA        5.25 mA             run 10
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
2    ``u_pad_vdd_s0``  VDD    south  6.1 mA           run 10
17   ``u_pad_vdd_s1``  VDD    south  9.3 mA           run 10
34   ``u_pad_vdd_e0``  VDD    east   9.8 mA           run 10
37   ``u_pad_vdd_e1``  VDD    east   7.4 mA           run 10
44   ``u_pad_vdd_w1``  VDD    west   8.0 mA           run 10
63   ``u_pad_vdd_w0``  VDD    west   6.6 mA           run 10
3    ``u_pad_vss_s0``  VSS    south  4.8 mA           run 10
20   ``u_pad_vss_s1``  VSS    south  7.9 mA           run 10
35   ``u_pad_vss_e0``  VSS    east   9.8 mA           run 10
38   ``u_pad_vss_e1``  VSS    east   9.7 mA           run 10
43   ``u_pad_vss_w1``  VSS    west   6.9 mA           run 10
62   ``u_pad_vss_w0``  VSS    west   7.9 mA           run 10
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

The table gives the worst slack of each interface in ns, run 10. Setup
includes recovery at the reset pins and hold includes removal. For every
interface setup is worst at the slow corner and hold at the fast corner,
which are the corners given. A dash marks a check that the mode does not
make, because the path has no hold relation or its pin is held.

================== ========================== ======== ======== ======== ======== ======== ========
Interface          Pins                       func     func     bist     bist     shift    shift
                                              setup    hold     setup    hold     setup    hold
================== ========================== ======== ======== ======== ======== ======== ========
link inputs        ``link_data, link_valid``  +0.854   +0.898   +0.854   +0.898   +20.798  +0.289
link reset         ``link_rst_n``             +0.193   --       +0.193   --       +17.652  +0.512
core reset         ``core_rst_n``             +3.314   --       +3.314   --       +14.512  +0.729
report outputs     ``out_data, out_valid``    +6.546   +0.826   +6.546   +0.826   +10.060  +4.233
output clock       ``out_clk``                --       --       --       --       +14.691  +2.680
scan inputs        ``scan_in``                +4.034   --       +4.034   --       +20.697  +0.357
scan enable        ``scan_en``                --       --       --       --       +14.424  +0.694
scan outputs       ``scan_out``               +3.661   --       +3.661   --       +14.597  +2.313
BIST flags         ``bist_done, bist_fail``   +3.056   --       +3.056   --       +14.042  +2.709
================== ========================== ======== ======== ======== ======== ======== ========

The smallest setup slack of func and bist, +0.193 ns, is on ``link_rst_n``.
It runs from the pin, 4.5 ns after ``link_clk``, through the hold buffers of
the reset path to the scan bypass multiplexer of the link reset
synchronizer, within one core period. The board must therefore keep
``link_rst_n`` within the link budget like the other link inputs. In func
``out_clk`` is the clock of the report outputs and not a timed endpoint.

4 Clocks, output port and resets
================================

4.1 Output clock and data
-------------------------

``out_clk`` is ``core_clk`` divided by four, high for two core cycles and
low for two. ``out_data`` and ``out_valid`` leave on the core edge one cycle
after ``out_clk`` rises and are captured by the receiver on the next rising
``out_clk``, three core cycles later (Interface description, section 5.1).
The constraints time this with a multicycle of three core cycles for setup.
For hold they check data that would leave on the same core edge as the
rising ``out_clk``, one cycle earlier than the chip sends it, which is a
pessimistic check.

The window at the pins follows from sign-off's worst report-output paths,
with its derates and without the clock uncertainty.

=================================================== ============ =========== ========
Figure                                              Value        Corner      Run
=================================================== ============ =========== ========
``core_clk`` pin to ``out_clk`` pin, early          8.09 ns      slow        run 10
``core_clk`` pin to ``out_data[4]`` pin, late       13.64 ns     slow        run 10
``core_clk`` pin to ``out_clk`` pin, late           3.51 ns      fast        run 10
``core_clk`` pin to ``out_data[0]`` pin, early      4.28 ns      fast        run 10
setup before the capturing ``out_clk`` edge         23.58 ns     slow        run 10
hold after the capturing ``out_clk`` edge           10.48 ns     fast        run 10
=================================================== ============ =========== ========

The outputs change at the latest 9.708 + 13.64 - 8.09 = 15.26 ns after a
rising ``out_clk``, which leaves 38.832 - 15.26 ns of setup before the next
one. They change at the earliest 9.708 + 4.28 - 3.51 ns after a rising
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

Leaving BIST restarts the chip as ``core_rst_n`` does (section 5.2). At
power-up both clocks must run before ``core_rst_n`` rises, and the mode
pins must be at func. ``link_rst_n`` can stay high, because ``core_rst_n``
clears the link domain too. What a link reset does to a packet that is
crossing the link FIFO is given in the Interface description, section 6.1.

4.3 Link restart
----------------

After ``core_rst_n``, after ``link_rst_n`` and after BIST the receiver takes
no word until it has seen ``link_valid`` low for one ``link_clk`` cycle, so
a burst that runs across the release is never parsed and is counted once
in ``packet_errors``. After ``link_rst_n`` rises the matcher must also hold
``link_valid`` low for three ``link_clk`` cycles (Interface description,
section 6.1). A matcher that holds ``link_valid`` low for three cycles after
every reset therefore meets both rules. After ``core_rst_n`` and after BIST
the chip learns the background before it reports points (Interface
description, section 3.2).

5 Test
======

5.1 Scan
--------

Every flop of the final netlist is a scan flop on one of four chains of
equal length. The scan flush check of run 10 shifted a pattern
through the final netlist and found the lengths below, with all 6,796 scan
flops on the chains and no flop left without scan.

====== ================ ================= ================ ========
Chain  Input            Output            Flops            Run
====== ================ ================= ================ ========
0      ``scan_in[0]``   ``scan_out[0]``   1,699            run 10
1      ``scan_in[1]``   ``scan_out[1]``   1,699            run 10
2      ``scan_in[2]``   ``scan_out[2]``   1,699            run 10
3      ``scan_in[3]``   ``scan_out[3]``   1,699            run 10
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
``scan_out`` after the 1,699th edge, and loading or unloading the chains
takes 1,699 cycles (67.96 us). The flush check samples ``scan_out`` on the
falling edge. For capture ``scan_en`` goes low for one or more ``core_clk``
cycles at the same 40 ns period, and then high again to unload while the
next pattern is loaded. The shift constraints leave ``scan_en`` free, so
sign-off timed the shift and capture paths alike (section 3.2).

In scan mode both reset synchronizers are bypassed (Interface description,
section 6.3), so a reset pin that falls clears the flops at once.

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
exit    ``bist_en`` falls after ``bist_done``                the chip restarts as after ``core_rst_n`` (section 4.3)
======= ==================================================== =========================================================

The test took 51,240 core cycles in run 10, in the RTL testbench and in
the gate-level run of the final netlist alike, which is 497.4 us at 9.708
ns. ``bist_fail`` is set by the first miscompare and stays set until
``bist_en`` falls, and both flags are 0 while ``bist_en`` is low. The flags
are timed as asynchronous outputs, so the tester should read them as levels
once ``bist_done`` is high. After BIST the memories hold the test's last
pattern.

6 Power and IR drop
===================

Power and static IR drop were computed at the typical corner for three
windows. Sign-off analyses the power-virus window only, with extracted
parasitics and activity from a gate-level run without cell delays. The
project's own maps add the sustained workload and the BIST, with zero-delay
activity and feed points without pad or package resistance. The limit is
1.6% of the supply, 19.2 mV on each 1.2 V rail.

=================== ===================== ========== ========== ========= ================ ================ ========
Case                Window (ns)           Total      Memories   Pads      VDD drop         VSS drop         Run
=================== ===================== ========== ========== ========= ================ ================ ========
virus, sign-off     86,157 to 110,898     58.51 mW   26.91 mW   1.97 mW   3.30 mV, 0.27%   2.32 mV, 0.19%   run 10
virus, own maps     86,170 to 110,911     51.30 mW   26.93 mW   2.43 mW   7.61 mV, 0.63%   5.93 mV, 0.49%   run 10
workload, own maps  1,547,305 to          28.62 mW   9.94 mW    2.47 mW   7.55 mV, 0.63%   4.99 mV, 0.42%   run 10
                    1,572,046
BIST, own maps      137,135 to 162,376    37.82 mW   24.82 mW   0.03 mW   8.01 mV, 0.67%   5.13 mV, 0.43%   run 10
=================== ===================== ========== ========== ========= ================ ================ ========

The virus draws more than the workload, and the worst drop of all is that
of the BIST on VDD.

7 Known limitations
===================

The open points of the chip's status bear on integration as follows.

- The kit's stricter antenna deck, which counts only a diode as an antenna
  driver, gave no result on the run 8 GDS, where its time-out stopped it in
  its last rule. No run of it on run 10 is recorded.
- The layout flow's own extracted timing does not track sign-off's. After
  the ECO round of run 10 it read -0.344 ns at the slow corner where
  sign-off reads +0.193 ns, and the cause of the fall from +0.752 ns (run 8)
  is not known. The figures of section 3.2 use the extraction of sign-off.
- After reset in func the scan outputs can be unknown, because chains end
  on flops without reset, and ``scan_out`` has no defined value outside
  scan. The status list of the chip counts three such outputs, while the
  gate-level check of the outputs after reset read all four unknown at the
  end of its run on the final netlist of run 10. The other outputs were
  known after reset in that check.
- A packet whose header entered the chip in the last four ``link_clk``
  cycles before a link reset can be lost without being counted (Interface
  description, section 6.1).
- Hold is met against the input budgets at the pins, with 4,583 hold
  buffers in run 10. Sign-off covers only link inputs that change at or
  after their ``link_clk`` edge at the pins, the 0.0 ns minimum of section
  3.1.
- Sign-off leaves out the pad cells' own current in the IR analysis and
  does not analyse IOVDD and IOVSS. It checks no antenna rule at the inputs
  of the bond pads and the output pads, whose LEF has no gate area. Its DRC
  does not count 860 markers where a bond pad meets its I/O cell, both of
  which it treats as black boxes.
- No scan test patterns exist, and the testbench does not exercise scan
  mode. The chains were checked by the flush of section 5.1 alone, and
  capture was timed but never simulated.

8 Sources of the figures
========================

The figures were read from the reports below. A later run replaces them by
reading the same reports and rebuilding the pad table with
``make pad-table PAD_TABLE_RUN="run N"``.

=============================== =========================================================================== ========
Figures                         Read from                                                                   Run
=============================== =========================================================================== ========
views and their sums            build/handoff/MANIFEST.txt and build/handoff/logs                           run 10
pad table (section 2.1)         build/layout/final.def through flow/pad_table.py                            run 10
virus power and IR drop         build/signoff/occupancy_chip/report.json, its power and ir folders          run 10
share of each supply pad        branch currents next to each feed point in
                                build/signoff/occupancy_chip/ir/VDD.current.csv and VSS.current.csv         run 10
own power maps                  the power summary in doc/ir                                                 run 10
slack at the interfaces         worst path from or to the interface's pins (``report_checks -from`` or      run 10
                                ``-to``) in OpenROAD sessions on sign-off's database, libraries,
                                parasitics and constraints of each mode and corner, with propagated
                                clocks, on-chip variation and recovery checks as in sign-off
output window (section 4.1)     setup.rpt of func at the slow corner and hold.rpt of func at the fast
                                corner in build/signoff/occupancy_chip/timing                               run 10
scan chains                     build/gate/scan-flush.log (``make scan-flush``)                             run 10
outputs after reset             build/gate/reset-x.log (``make reset-x``)                                   run 10
BIST cycles                     build/gate/bist-gate.log and sign-off's bench figure                        run 10
keep-out                        build/layout/keepout.rpt                                                    run 10
=============================== =========================================================================== ========

The interface slacks agree with sign-off's setup.rpt, hold.rpt and endpoint
tables wherever those hold the same path. The sessions were needed because
the path reports of sign-off keep five paths a group and its endpoint
tables only the worst path at each endpoint, which hides some interface
paths, such as ``core_rst_n`` to the link reset's bypass
multiplexer in func and ``link_rst_n`` to the link FIFO in shift.
