.. ============================================================================
.. 11_closure.rst    closure on sign-off's extraction
.. ============================================================================

==================================================================
Occupancy processor: runs 11 to 15, closure on sign-off's wires
==================================================================

1 Flow and sign-off on one database
===================================

Run 10's routed repair timed its wires with the router's own extraction
and stood in for sign-off's corners with a 9% late cell derate and 20 to
30% slew and load margins. Sign-off extracts once with the open extractor,
the kit's rules and the kit's via resistance per cut, and scales the
capacitance by 1.12 for the slow corner and 0.88 for the fast one. It also
reads the flow platform's cell Liberty (revision 0.1.3), where the flow
read the kit's (0.1.4).

Run 10's final database was timed three ways in sessions of one mode and
corner: with the router's extraction, with the open extractor as sign-off
runs it (``flow/extract.tcl``, ``flow/corner_timing.tcl``), and by
sign-off. The router's extraction puts the 70 um bond pad into each pad
net (2.059 pF on ``link_rst_n`` against 0.244 pF) and, over 44,157 nets,
5.4% more capacitance at the median and 8.3% on average. Resistance agreed
within 1%. The open extractor's SPEF was byte for byte sign-off's.

================ ============== ============== ================ ============== ================
Mode, corner     Setup, router  Setup, flow    Setup, sign-off  Hold, flow     Hold, sign-off
================ ============== ============== ================ ============== ================
func, slow       -0.537         +0.193         +0.193           +0.305         +0.304
func, fast       --             +3.084         +3.084           +0.101         +0.101
shift, slow      --             +10.059        +10.060          +0.305         +0.304
shift, fast      --             +18.264        +18.264          +0.101         +0.101
bist, slow       --             +0.193         +0.193           +0.305         +0.304
bist, fast       --             +3.084         +3.084           +0.101         +0.101
================ ============== ============== ================ ============== ================

The routed stages now write the DEF, the open extractor writes the corner
SPEFs (``5_route_rc`` for the ECO round, ``final_rc`` for the final
timing, the skew check and the hand-off), and every session reads them by
scene. The derate and the slew and load margins of the ECO round are gone,
and 5% of slew and load stays for the nets that the round changes, which
are timed on global routes until they are routed again. The flow's
multi-scene session read the same worst slack as the sessions of one mode
and corner on run 10, so the repair sees sign-off's figures.

2 Setup margin
==============

The ten worst setup paths of sign-off's report at the slow corner in func
follow, for run 8 (rebuilt from commit ``d6d79e0``, sign-off's slack check
alone, +0.752 ns as recorded) and run 10. The report holds five paths a
group, so these are the ten worst of its 25. Clock arrivals are at the
launch and capture pins in ns, with the capture edge one period later.
The table was written by ``flow/worst_paths.py``.

Run 8:

======= ========== ======================================= ============================================ ======= ======= ==========================================
Slack   Group      Start                                   End                                          Launch  Capture Largest stages (ns)
======= ========== ======================================= ============================================ ======= ======= ==========================================
0.752   core_clk   memory_bist.state[1]                    memory_bist.state[2]                         3.094   12.368  or4_2 1.220, nand2_2 1.186, o21ai_1 1.157
0.889   path delay link_rst_n                              link_reset_bypass A1                         --      --      input pad 0.970, buf_8 0.197, buf_1 0.165
0.910   path delay link_rst_n                              link_reset_sync.data_out                     --      --      and2_2 0.177, buf_1 0.167, buf_8 0.157
0.910   path delay link_rst_n                              link_reset_sync.first_stage                  --      --      and2_2 0.177, buf_1 0.167, buf_8 0.157
1.086   link_clk   link_data[7]                            sample_data[7]                               --      11.296  input pad 0.965, buf_2 0.173, buf_1 0.123
1.156   core_clk   output_port.list_index[1]               output_port.out_data[3]                      3.017   12.448  nor2_1 1.000, nand4_1 0.967, nand2b_1 0.907
1.163   link_clk   link_data[8]                            sample_data[8]                               --      11.296  input pad 0.960, buf_2 0.168, buf_4 0.126
1.176   core_clk   configuration_registers.period[0]       configuration_registers.remainder[3]         3.071   12.410  flop 0.900, and2_1 0.474, or2_2 0.312
1.191   core_clk   g_store[0] macro                        g_store[0].read_data[62]                     2.982   12.351  macro 7.683
1.192   core_clk   g_store[0] macro                        g_store[0].read_data[63]                     2.982   12.351  macro 7.681
======= ========== ======================================= ============================================ ======= ======= ==========================================

Run 10:

======= ========== ======================================= ============================================ ======= ======= ==========================================
Slack   Group      Start                                   End                                          Launch  Capture Largest stages (ns)
======= ========== ======================================= ============================================ ======= ======= ==========================================
0.193   path delay link_rst_n                              link_reset_bypass A1                         --      --      input pad 0.965, buf_8 0.195, buf_8 0.136
0.427   path delay link_rst_n                              link_reset_sync.first_stage                  --      --      and2_1 0.160, buf_8 0.154, and2_1 0.145
0.427   path delay link_rst_n                              link_reset_sync.data_out                     --      --      and2_1 0.160, buf_8 0.154, and2_1 0.145
0.802   core_clk   output_port.list_index[2]               output_port.out_data[2]                      3.085   12.485  nand3_1 1.704, nor3_1 1.322, and4_2 0.746
0.854   link_clk   link_data[1]                            sample_data[1]                               --      11.307  input pad 0.984, buf_2 0.192, buf_2 0.139
0.875   core_clk   background_model.stage1_column[1]       background_model.read_address[13]            3.032   12.442  nand2_1 1.429, nand2_1 1.409, a21o_1 0.714
0.952   core_clk   background_model.stage1_column[1]       background_model.read_address[12]            3.032   12.444  nand2_1 1.429, nand2_1 1.409, a21o_1 0.714
0.973   core_clk   background_model.stage1_column[1]       background_model.read_address[11]            3.032   12.444  nand2_1 1.429, nand2_1 1.409, a21o_1 0.714
0.981   core_clk   output_port.list_index[2]               output_port.out_data[5]                      3.085   12.457  buf_1 1.093, nor4_1 0.898, buf_1 0.893
1.092   link_clk   link_data[7]                            sample_data[7]                               --      11.260  input pad 0.966, buf_2 0.172, buf_1 0.128
======= ========== ======================================= ============================================ ======= ======= ==========================================

The fall from +0.752 to +0.193 ns is not in the register paths, whose
worst moved from +0.752 to +0.802 ns with launch and capture arrivals
within 0.12 ns of run 8's. It is the bound from ``link_rst_n``, which lost
0.70 ns (+0.889 to +0.193) to a longer string of hold buffers on the
stretch from the pad to the AND gate that feeds both the reset
synchronizer and the bypass input A1. Those buffers repair the removal
checks of scan shift, where the reset pins reach the link-domain flops
through the bypass against ``core_clk`` with a 0 ns minimum pin delay: in
run 10 they were the overflow counters and the link reset synchronizer,
at +0.51 ns of removal slack at the fast corner. In func the stretch lies
on the one-period bound to the synchronizer, and the bound also ends at
A1, whose arc the case analysis on ``scan_mode`` cuts. The repair padded
it with the tree stage's 0.1 ns hold margin on every endpoint, and the
routed round could not take the excess back, because its model read the
same path at -0.344 ns (the bond pad's 2 pF in the router's extraction).

The fix is at that cause: hold margins of 0.05 ns at the tree and route
stages, delay cells for hold, and routed rounds that aim at +0.5 ns of
setup on sign-off's extraction. Every bound stays as the constraints set
it. In run 14 the bound from ``link_rst_n`` reads +0.812 ns, and its
removal checks in shift +0.501 ns at the fast corner.

One routed round was not enough. Run 13 aimed at +0.579 ns and came to
+0.244 ns once the nets that the round had changed were routed (an SRAM
enable of ``g_store[8]`` in the north row, behind a buffer at its pin),
because those nets are timed on global routes during the round. Run 14
extracts the first round's result and repairs once more on it; that round
added 54 cells and ended at +0.575 ns.

The worst path of each class in run 14, from ``flow/corner_timing.tcl`` on
the final SPEF (setup at the slow corner, hold at the fast one, func
unless named), follows.

===================== ======== ======== ===========================================================
Class                 Setup    Hold     Worst setup path
===================== ======== ======== ===========================================================
register paths        +0.575   +0.114   configuration_registers.period[1] to remainder[2]
register resets       +3.214   +0.358   core_bist_reset_sync.data_out to a BIST flop (recovery)
link inputs           +0.951   +0.266 s link_data[6] to sample_data[6]
reset pins            +0.812   +0.501 s link_rst_n to link_reset_sync.data_out
report outputs        +5.828   +0.926   out_data[7] to its pin
test and status pins  +3.586   +0.256 s scan_in[1] to a scan input
test outputs          +3.976   +2.307 s a FIFO entry flop to scan_out[2]
link to core          +6.912   --       FIFO entry to head_entry[6]
core to link          +7.497   --       a peak list flop to a link scan input
===================== ======== ======== ===========================================================

Hold marked s is in shift, where the pins have hold checks. Every class
is above +0.5 ns of setup, about 5% of the period.

3 Hold repair
=============

The hold cells of each run were classed by ``flow/hold_census.tcl``, which
walks from each hold cell through buffers, inverters and delay cells to
the start and the ends of its path.

============================== ======== ======== ======== ======== ======== ========
Start to end                   Run 10   um2      Run 11   Run 12   Run 14   um2
============================== ======== ======== ======== ======== ======== ========
register to scan input         1,289    9,529    813      168      221      1,633
logic to SRAM input            1,180    9,197    525      434      442      4,932
register to SRAM input         115      876      30       31       39       368
register to register data      577      4,291    230      222      354      2,718
input pad to register data     434      3,876    80       87       77       1,234
input pad to scan input        114      996      29       20       20       325
register to output pad         361      3,163    71       70       72       1,156
register to logic              331      2,950    24       42       47       690
reset pins and the rest        182      1,506    81       74       82       764
total                          4,583    36,384   1,883    1,148    1,354    13,819
============================== ======== ======== ======== ======== ======== ========

Run 11 lets hold repair use the kit's delay cells (``sg13g2_dlygate4sd1``
to ``sd3``) and drops the tree stage's 0.1 ns margin to 0.05 ns. A delay
cell gives about 0.25 ns at the fast corner in 14.5 to 16.3 um2, where a
string of ``sg13g2_buf_1`` needs four or five cells. The largest class
left was shift: the chains were stitched by location before the tree, so
neighbours in a chain hung on different clock leaves. Run 12 stitches each
chain again after the tree, leaf by leaf and the leaves in serpentine
order, keeping its flops, its length of 1,699 and its last flop. The hops
of the chains now cross 272 to 318 leaves a chain, and the scan class fell
from 813 to 168 cells.

Run 13 keeps the link domain's leaves together in one block of each
chain, after the core leaf nearest their centre, because run 12's order
had let them fall between core leaves: 13 hops of the chains crossed
between the domains, against 2 in run 10 and 5 in run 14.

Run 14 has 1,354 hold cells in 13,819 um2, 1.8% of the cell area, with
hold slack of +0.114 ns at the fast corner in every mode. The SRAM inputs
are the largest class left. Their hold times at the fast corner are 0.18
to 0.38 ns, and their clock pins see the edge about 0.1 ns after the
flops that drive them.

4 Clock structure
=================

The table compares the tree of run 10 with those of runs 12 and 14, all
built by the tree builder with the same settings. Latency, skew and slew
are sign-off's (slow corner, and slew at the typical corner), and the own
check reads skew over the flops and the 36 macro clock pins.

=============================== =========== =========== =========== ===============
Figure                          Run 10      Run 12      Run 14      Target (plan)
=============================== =========== =========== =========== ===============
insertion delay, slow           2.859 ns    2.822 ns    see README  at most 2.9 ns
skew, sign-off                  0.262 ns    0.315 ns    see README  at most 0.35 ns
clock-pin slew, typical         75 ps       66 ps       see README  150 ps
own skew check, func, slow      0.268 ns    0.318 ns    0.276 ns    0.7 ns
own skew check, func, fast      0.107 ns    0.116 ns    0.107 ns    0.7 ns
=============================== =========== =========== =========== ===============

Three kinds of change of the tree were tried after the tree stage, on run 12's
placement, with estimated wires. None lowered the insertion delay, so the
stock tree stays.

=================================================== ====================== ======================================
Trial                                               Latency, slow (ns)     Result
=================================================== ====================== ======================================
stock settings (skew bound 0.35 ns)                 2.269 to 2.603         kept
trunk of four ``sg13g2_buf_16`` up the spine to the 2.742 to 5.122          the builder balances no gated branch
middle of the sink field, tree below it                                    under a given net: 2.38 ns of skew
no inverters                                        3.011 to 3.383         later
``sg13g2_buf_16`` at root and tree                  2.619 to 2.853         later
skew bound 0.25 ns                                  3.315 to 3.540         later
skew bound 0.5 ns                                   2.159 to 2.608         same latest sink
400 um between tree cells                           2.735 to 2.990         later
copies of clock gates allowed                       2.269 to 2.603         no copy made
each clock gate at the median of its sinks          2.598 to 2.768         later
=================================================== ====================== ======================================

The latest sinks are the configuration registers. One clock gate
(``u_active_gate``) drives 289 of them spread over x 558 to 2,050 um and
y 399 to 2,413 um, because each sits by the unit that reads it, and the
shadow registers of 18 more gates lie in the margin rows at the core's
south edge and in the halo rows between R2 and R3. The insertion delay
follows that placement more than the tree's settings.

5 Utilization
=============

Run 14's cells take 750,501 um2, 13,527 um2 less than run 10's, and the
outline is held at the RTL freeze. The core utilization is 51.49%, and the
floorplan check on the final layout, which holds it to 52% within 0.5
points, reports a miss by 0.01 points (run 12: 50.7%). A smaller die would
break the frozen outline, and added cells would be padding, so the miss is
listed (signoff/pending, README).

6 Results
=========

Run 11 is the flow of commit ``f72a8aa`` without the chain order after the
tree, run 12 is commit ``f72a8aa``, run 13 keeps the link domain together
(one routed round), and run 14 is commit ``a531175`` with the second
routed round. Timing is the flow's on the final SPEF, which equals
sign-off's (run 12: +0.534 and +0.114 ns in sign-off's slack check, run
15: +0.576 and +0.114 ns).

Run 12's whole sign-off (a clean clone of commit ``77b976f``) passed every
check, DRC and LVS included, but the record, whose figures had moved from
run 10's. The first release run, of run 14's layout, failed sign-off's
electrical check on one SRAM pin::

    FAIL  electrical   25 of 28 items passed, 240 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_core.u_background_model.g_store[0].u_store.u_macro/A_BIST_WEN
        0.6846 ns (at most 0.5952)

The pin is driven by a ``sg13g2_nor2b_2`` 184 um away, which has no larger
size, and its edge is lost on the wire. The routed rounds now also put a
buffer at every macro input that repair leaves over its slew limit, and
the final report counts slew and load misses. Run 15 (commit ``ad5c424``)
is run 14 with that buffer, and the layout of release 1.0.

=============================== =========== =========== =========== =========== =========== ===========
Figure                          Run 10      Run 11      Run 12      Run 13      Run 14      Run 15
=============================== =========== =========== =========== =========== =========== ===========
setup, func and bist, slow      +0.193      +0.510      +0.535      +0.244      +0.575      +0.575
setup, shift, slow              +10.060     +9.231      +9.870      +9.477      +9.477      +9.478
hold, every mode, fast          +0.101      +0.107      +0.114      +0.114      +0.114      +0.115
hold cells                      4,583       1,883       1,148       1,306       1,354       1,352
hold cell area (um2)            36,384      17,794      12,454      13,470      13,819      13,811
cell area (um2)                 764,028     --          739,586     --          750,501     750,510
core utilization                52.4%       --          50.7%       --          51.49%      51.50%
slew misses at macro pins       0           --          0           --          1           0
router violations               0           0           0           0           0           0
=============================== =========== =========== =========== =========== =========== ===========

Not run: a whole sign-off of runs 11 and 13. The whole sign-off of run 15
is the release run.
