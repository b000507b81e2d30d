.. ============================================================================
.. 16_release_1_1.rst    run 16, spare cells and clock tree, release 1.1
.. ============================================================================

==========================================================================
Occupancy processor: run 16, spare cells and the clock tree (release 1.1)
==========================================================================

Run 16 adds spare cells and a clock tree built for its sinks to release
1.0, on the same RTL, outline and pads. Its trials were built from the
freeze netlist with the spare cells and the clock-gate copies in place,
one setting changed at a time, each through the whole flow on four
threads (about eight minutes a layout). Each was judged on the tree
stage's estimate and at global route before its routed figures were read,
and all routed figures are the flow's final timing on sign-off's
extraction, which equals sign-off's slack (trial K: +0.836 and +0.110 ns
in sign-off's own slack check, +0.838 and +0.110 ns in the flow).

1 Spare cells
=============

The spare-cell stage runs between scan stitching and detailed placement
(plan, section 5.5). On the freeze netlist it places 52 groups of 19
cells, 988 cells and 14,530 µm² in all, one at the link receiver, three
beside the four scan output pads (two pads share a nearest cell), and 48
chosen for coverage, after 6 groups that others made redundant were
dropped. The farthest logic cell lies 289 µm from a group, counted along
x and y, against the reach of 300 µm. The 104 spare flops hang on the
tree, 2 of them in the link domain, and the floorplan check counts them
apart from the chains.

Sign-off's structure, equivalence, crossing and RTL checks passed on the
first layout with spare cells and clock-gate copies (trial B's DEF), with
no entry for either in the configuration::

    PASS  structure    6 of 6 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 29 s
    PASS  crossings    11 of 11 items passed, 30 s
    PASS  rtl          7 of 7 items passed, 192 s

2 Clock gates by region
=======================

Before the tree, each clock gate whose registers span more than 1,000 µm
(half the perimeter of their bounding box) is copied by region (plan,
section 3.7). On the freeze netlist 16 gates get 41 copies. The largest
cases are listed below.

=================================================== ======= =========== ======= ============
Gate                                                Sinks   Span (µm)   Regions Widest (µm)
=================================================== ======= =========== ======= ============
``u_configuration_registers.u_active_gate``         289     3,477       16      473
``u_memory_bist.u_clock_gate``                      101     2,940       6       860
``u_peak_finder.u_list_gate``                       928     1,639       6       479
``u_background_model.u_merge_gate``                 78      1,599       3       285
``u_background_model.u_hold_gate``                  86      1,578       2       491
=================================================== ======= =========== ======= ============

Some regions of ``u_active_gate`` hold one to three registers, where a
register sits far from the rest. Trial H joined every region of fewer
than eight registers to its nearest neighbour and came out later (section
3), so such regions stay.

3 Trials
========

Trial A is the flow with spare cells and gate copies and the tree
settings of release 1.0 (at most 200 µm between tree cells). Every other
trial changes one setting of A, or of K where named. The tree column is
the tree stage's estimate of the latency range at the slow corner without
derates, the global-route column the func slack at the slow corner before
and after the repair on global routes, and the last columns come from the
final layout: sign-off's extraction, the mean and the latest arrival over
the 6,632 core clock sinks from ``make clock-segments``, and the hold cells.

====== =============================================== ============== =============== ======== ======== ======== ======== ======
Trial  Change                                          Tree (ns)      Global route    Setup    Hold     Mean     Latest   Hold
                                                                                                                          cells
====== =============================================== ============== =============== ======== ======== ======== ======== ======
1.0    release 1.0 (run 15), no spares, no copies      2.622-2.786    -0.768 / +0.780 +0.575   +0.115   2.922    3.095    1,352
A      spares, gate copies, 200 µm                     2.372-2.540    +0.524 / +0.646 +0.509   +0.102   2.625    2.770    964
B      rule on all nets above the leaves, double       2.324-2.609    -1.398 / -0.021 +0.021   +0.112   3.434    3.967    2,493
       spacing, double width on the trunk
C      as B, nets above the leaves on Metal4 to        2.214-2.479    -0.065 / +0.414 +0.578   +0.110   3.259    3.779    1,449
       TopMetal2
D      double spacing only, Metal4 to TopMetal2        2.509-2.658    +0.099 / +0.083 +0.109   +0.106   3.013    3.886    1,901
E      double spacing only, Metal3 to Metal5           3.305-3.554    +0.038 / +0.060 +0.156   +0.112   3.685    3.829    1,352
F      no rule, Metal4 to TopMetal2                    2.509-2.658    +0.158 / +0.608 +0.565   +0.113   2.886    3.025    903
G      copies above 600 µm, regions of 300 µm, 8 sinks 2.381-2.723    +0.352 / +0.812 +0.814   +0.094   2.908    3.002    1,131
H      regions of at least 8 registers                 2.558-2.692    -0.312 / +0.788 +0.523   +0.116   2.884    3.089    1,016
I      leaf clusters at most 60 µm across              2.415-2.587    +0.270 / +0.953 +0.526   +0.116   2.757    2.926    1,094
J      152 µm between tree cells                       2.130-2.511    +0.098 / +0.231 +0.609   +0.100   2.509    2.694    761
K      160 µm between tree cells                       1.877-2.041    +0.370 / +1.080 +0.838   +0.110   2.093    2.258    879
L      170 µm                                          2.962-3.347    +0.531 / +0.483 +0.514   +0.103   3.546    3.677    1,117
M      180 µm                                          2.328-2.610    +0.236 / +0.778 +0.626   +0.090   2.688    2.835    909
N      300 µm                                          2.609-2.922    -0.744 / +0.419 +0.411   +0.112   3.133    3.237    978
O      400 µm                                          2.685-2.917    -0.375 / +0.438 +0.467   +0.111   3.004    3.101    991
P      K with the rule of B                            1.777-2.012    -3.471 / -0.458 +0.173   +0.069   2.831    3.968    5,870
====== =============================================== ============== =============== ======== ======== ======== ======== ======

Trial F with the tree builder's clock wire estimate set to TopMetal1 gave
the same database as F and is not listed. The tree stage's estimate
ranked the trials nearly as the final layouts did, apart from the rules,
which only show at global route.

The spacing of the tree cells moves the latency most, and not evenly:
from 152 to 400 µm the mean arrival ranges from 2.09 to 3.55 ns. The
latest path of A passes 18 tree stages, that of K 13, and that of L 24,
where about half the stages drive a few femtofarads. The tree builder
balances every branch to its slowest one by adding stages to the rest,
so the tree's depth is set by the slowest branch that its partition of
the sinks creates, and that partition changes with the spacing. K has the
shallowest tree of the seven spacings and is kept. Its latency belongs to
this placement: a placement that moves much may need the spacing chosen
again, which the tree stage's estimate does in a minute.

4 Routing rules for the clock nets
==================================

The clock nets above the leaves keep the default rule. Every trial with a
rule (B to E, and P on K's tree) routed those nets longer and crowded the
global routing, and the insertion delay and the setup slack paid for it.
The routing reports (``flow/clock_routing.tcl``) and the global router's
congestion reports (``flow/congestion_map.py``) give the figures below.

=================================== ============ ============ ============ ============ ============ ============
Figure                              A            B            C            D            K            P
=================================== ============ ============ ============ ============ ============ ============
nets above the leaves               694          617          581          609          551          551
with the rule                       0            617          581          609          0            551
routed length above the leaves (mm) 117.4        148.1        139.2        136.7        115.9        151.7
routed over half-perimeter          1.112        1.381        1.359        1.312        1.113        1.454
congested global-routing cells      2,891        5,691        5,985        5,424        3,956        6,136
overflow (tracks)                   5,465        10,876       11,616       10,660       8,063        10,810
=================================== ============ ============ ============ ============ ============ ============

The overflow is counted against the reduced capacity that the flow sets
for global routing (the layer adjustments of ``flow/route.tcl``); the
detailed router finished every trial without a violation. P has the same
tree as K, so the 31% of extra wire, the 35% of extra overflow and the
0.74 ns of later mean arrival come from the rule alone. Its global routes
left setup at -0.458 ns after repair and needed 5,870 hold cells. The
congestion picture of the six layouts is ``doc/clock_ndr_congestion.png``,
drawn by ``flow/congestion_map.py``: the rule widens the crowded columns
of the channels and the spine.

The rule takes two tracks for each clock wire in the channels and the
spine, which are the most crowded parts of the core, so the router takes
the clock nets around them. Double spacing would lower the coupling of
the clock wires, but at this density the detours cost more than the
coupling saves.

5 Insertion delay by segment
============================

Segments of the slow-corner arrival in func, in ns, from ``make
clock-segments`` on the final layouts of release 1.0 (run 15) and release
1.1 (run 16). For each gate the row gives its latest register, over all
copies in release 1.1.

=========================== ======= ===== ===== ===== ===== ===== ======= ===== ===== ===== ===== =====
Sink                        1.0                                   1.1
--------------------------- ------------------------------------- -------------------------------------
\                           total   pad   mux   tree  gate  below total   pad   mux   tree  gate  below
=========================== ======= ===== ===== ===== ===== ===== ======= ===== ===== ===== ===== =====
latest core sink            3.095   0.187 0     2.487 0.215 0.207 2.258   0.198 0     2.061 0     0
``u_active_gate``           3.007   0.187 0     1.587 0.173 1.061 2.202   0.198 0     1.474 0.175 0.355
BIST clock gate             3.019   0.187 0     1.538 0.175 1.119 2.158   0.198 0     1.158 0.219 0.583
peak list gate              2.876   0.187 0     1.741 0.264 0.685 2.115   0.198 0     1.164 0.213 0.541
latest ungated register     3.080   0.187 0     2.893 0     0     2.258   0.198 0     2.061 0     0
latest ``link_clk`` sink    1.350   0.178 0.294 0.490 0.220 0.167 1.340   0.178 0.202 0.961 0     0
mean over core sinks        2.922                                 2.093
=========================== ======= ===== ===== ===== ===== ===== ======= ===== ===== ===== ===== =====

In release 1.0 the latest sink was a divider register in the north band,
with 2.49 ns of tree up to its gate, and the gates spread over the core
added up to 1.1 ns below them, which the builder balanced by padding the
other branches. The copies bring the part below every large gate under
0.6 ns, and the shallower tree of section 3 takes 0.4 to 0.8 ns off the
part above the gates. The latest sink of release 1.1 is a read-data flop
of background store 3, ungated, and the tree segment (2.06 ns of its 2.26
ns) limits the insertion delay. Sign-off's clock latency, the mean
arrival at the registers, is 1.988 ns against the plan's 2.4 ns.

6 Clock power
=============

The clock group of the power maps (``make power-maps``, zero-delay
activity at the typical corner) holds the tree's buffers and inverters
and the clock gates. The table gives it for each window, with sign-off's
clock power of the virus window.

============================= =============== =============== ===========
Window                        Release 1.0     Release 1.1     Change
============================= =============== =============== ===========
virus, own maps               8.37 mW         8.94 mW         +0.57 mW
sustained workload, own maps  6.83 mW         7.43 mW         +0.60 mW
memory BIST, own maps         6.59 mW         7.06 mW         +0.47 mW
virus, sign-off               8.372 mW        8.947 mW        +0.575 mW
============================= =============== =============== ===========

The tree has 1,731 buffers and inverters and 140 clock gates, against
1,585 and 99 in release 1.0, and 104 more clock pins at the spare flops.
The whole virus window reads 51.38 mW in the own maps and 59.49
mW in sign-off, against 50.68 and 58.56 mW in release 1.0.

7 Release 1.1
=============

The first release run was built from commit ``748e7bc`` in a clean clone
with an empty build folder and an empty ``HOME``. The sign-off command
ended in SIGNOFF PASS (29 checks), but two own checks failed: the
floorplan check's utilization window, which is listed (section 9), and
the scan flush, which counted the 104 spare flops as scan flops off the
chains::

    scan-flush FAIL chains hold 6796 flops, the netlist has 6900 scan flops

The flush now counts the spare flops apart (commit ``f843d3d``, seen
failing on a netlist with one spare flop renamed). Release 1.1 is the
second run, from commit ``73cf1b5`` in another clean clone::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The run started at 13:49, and ``make signoff`` and ``make handoff`` ended
at 14:59, ``make signoff`` with exit status 2 because the floorplan check
misses its utilization window. Its DEF and GDS are the same byte for byte as those of the
first run and of trial K (GDS SHA-256 ``2b87d9a8...``). The sign-off
command's verdict::

    SIGNOFF PASS occupancy_chip: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The record check wrote runs/signoff.csv under ``--record`` and compared
nothing.

The table gives sign-off's worst slack by mode and corner beside the
flow's final timing on the same layout, in ns.

======= ======= ================= ================= ================= =================
Mode    Corner  Setup, sign-off   Setup, flow       Hold, sign-off    Hold, flow
======= ======= ================= ================= ================= =================
func    slow    +0.836            +0.838            +0.317            +0.317
func    fast    +3.540            +3.540            +0.110            +0.110
shift   slow    +10.596           +10.592           +0.317            +0.317
shift   fast    +18.420           +18.420           +0.110            +0.110
bist    slow    +0.836            +0.838            +0.317            +0.317
bist    fast    +3.540            +3.540            +0.110            +0.110
======= ======= ================= ================= ================= =================

The worst path of each class at the slow corner in func, from the flow's
final timing:

===================== ======== ===============================================================
Class                 Setup    Worst setup path
===================== ======== ===============================================================
register paths        +0.838   ``memory_bist.bist_address[3]`` to ``bist_background_enable[2]``
register resets       +2.658   core unit reset synchronizer to a divider stage register
link inputs           +1.635   ``link_data[7]`` to ``sample_data[7]``
reset pins            +1.319   ``link_rst_n`` to the link reset bypass multiplexer
report outputs        +6.080   ``output_port.out_data[3]`` to ``out_data[3]``
crossings             +6.964   link FIFO entry to the read side's head entry
===================== ======== ===============================================================

The own checks read the figures below.

=================================== ================================================
Check                               Result
=================================== ================================================
floorplan on the final layout       every item but utilization: 51.08% with spare
                                    cells, 50.08% without, against 52% +- 0.5
skew with the macro clock pins      0.337 ns slow, 0.136 ns fast (func and bist)
clock segments                      latest core sink 2.258 ns, mean 2.093 ns
keep-out, TopMetal2 spacing         pass
scan flush                          pass, 4 chains of 1,699, 104 spare flops
                                    left out
reset-x, BIST on the final netlist  pass, 51,240 BIST cycles
power maps                          virus 51.38 mW, workload 28.69 mW, BIST
                                    38.44 mW, virus at sign-off power 59.49 mW;
                                    worst drop 7.27 mV (0.61%)
hold census                         879 hold cells, 9,589 µm², 495 of them at
                                    SRAM inputs
strict antenna deck                 0 markers in all 31 rules (12:42 to 14:37,
                                    four threads)
=================================== ================================================

8 A metal-only change on the spares
===================================

One candidate change of plan section 5.5, ``scan_out`` held low outside
scan mode, was made as a trial on a copy of the release database by
``flow/metal_eco.tcl``. It takes the nearest free spare AND gate for each
scan output pad, wires the chain's last net to its A input, the
``scan_mode`` pad's net to B and its output to the pad, and reroutes only
the touched nets, with every other wire held. It stops if any instance
differs from the input database in master, place or orientation, or if
any other net's wiring changed (both seen on planted edits).

=================== ====================== ========== ==========================
Pad                 Spare                  Distance   Shift setup, slow (ns)
=================== ====================== ========== ==========================
``scan_out[0]``     ``spare_1_and2_1_1``   94.5 µm    +17.006 to +16.619
``scan_out[1]``     ``spare_2_and2_1_1``   138.4 µm   +15.391 to +14.923
``scan_out[2]``     ``spare_2_and2_1_0``   220.8 µm   +15.520 to +15.077
``scan_out[3]``     ``spare_1_and2_1_0``   334.8 µm   +15.353 to +14.813
=================== ====================== ========== ==========================

Eleven nets were routed again, four of them new, with 0 router
violations; all 111,105 instances and the 39,876 other nets kept their
place and wires. ``flow/base_layers.py`` compared the trial's GDS with the
release GDS on every layer outside the metal stack (the kit's layer
table, 19 layers with shapes and 66.8 million shapes in all, Activ,
GatPoly, Cont, the implants and wells among them) and found them equal;
18 metal and via layers differ, as expected. It fails on a copy with one
Activ box added. Func timing is unchanged to the ps. The trial GDS had no
DRC, LVS or sign-off run, and the RTL was not changed to match, so the
trial shows the spares can take the change in metal and is not a release.
The scan outputs' pad net of ``scan_mode`` now runs 786 µm to the spares
(0.083 pF), within its limits.

9 Open and unchecked
====================

The core utilization misses its window low, as in release 1.0, and stays
listed (signoff/pending). The spare cells are sized by the changes that
they serve, and a smaller die would break the frozen outline. The
metal-only trial of section 8 was not signed off, and the link receiver's
change was not tried. The tree's latency rests on the spacing found in
section 3 for this placement.
