.. ============================================================================
.. 17_release_1_2.rst    run 17, metal-only patch, release 1.2
.. ============================================================================

=====================================================================
Occupancy processor: run 17, a metal-only patch (release 1.2)
=====================================================================

Run 17 changes the chip's function after the base masks of release 1.1,
in metal alone, on its spare cells. A link reset now counts the packets
that it loses, and the scan outputs are held low outside scan mode
(Interface description, sections 1.2 and 6.1). The RTL, the model and the
bench changed first, the patch was mapped onto the spares of the routed
base by hand from the base netlist, and one stage applies it (plan,
section 5.6). The release run was cut from commit ``ef084e4`` in a
clean checkout with an empty build folder and an empty home folder.

1 The change and its tests
==========================

The link receiver gains one flag in the link domain, set on a link edge
that leaves a packet word in the capture stages or writes an entry into
the FIFO, and held while the link domain is in reset. In the first cycle
that the parser sees the reset, with no packet in flight, it counts one
packet if the flag is set, a word waits in the FIFO, or a word waits at
its head. The chip top ANDs each scan output with ``scan_mode``. The new
RTL's synthesis is the patch's reference netlist (``files.synth``).

The directed tests were run on release 1.1's RTL and netlist first, and
each failed there:

=========================== ================================ =========================================
Run                         On release 1.1                   Failing lines (first)
=========================== ================================ =========================================
``link_reset``, RTL         28 of 48 cases fail              ``frame 2 packet_errors is 0, expected 1``
``link_cut``, RTL           edges 1 to 4 fail                ``header lost with N 0 ..., expected counted``
``scan-out``, netlist       func and bist fail               ``scan_out wrong in 1876 of 2000 cycles``
``link-reset-gate``         28 of 48 cases fail              ``frame 2 packet_errors is 0, expected 1``
=========================== ================================ =========================================

The 28 cases are every header on link edges 1 to 3, most on edge 4, the
nine-header fall sweeps of edges 1 to 4, both two-pulse cases with a
discarded header, 254 bad packets and a discarded header (254 read, 255
expected), and bursts dropped 4 to 6 edges after a core reset. On the new
RTL all 13 bench runs pass in both simulators, and the sign-off command's
design checks read coverage 99.22% of lines and 98.49% of branches and
28 of 30 mutants (18 of 20 control), as in release 1.1. The draw put no
mutant on the new lines, so 16 mutants of them were made by hand. The
``link_reset`` run kills 15. The survivor removes the term of release 1.1
that counts a waiting header, which the new term covers except after a
FIFO overflow has lost the last word of the packet in flight, and no test
was added for that case.

2 The patch
===========

The base netlist has no names for the changed logic, so each cone was
found by tracing the base's gates. The parser's count at the reset enters
through one ``a221oi`` (``_37209_``, net ``_15485_``), which is high in
the first blocked cycle when release 1.1 counts nothing. The patch ANDs
it with "a packet in flight, or nothing discarded", so that the count
follows the new RTL. The FIFO's pointer compare exists as a net
(``_02107_``), and so do ``word_take``, ``fifo_write`` and the inverted
``sample_valid`` and ``in_packet``.

The flag's flop must be in the link domain, and only group 0 has spare
flops on the link clock, 450 um from the capture stages. Its next-state
gates therefore sit in group 49 beside the capture flops and drive the
wire to group 0 through the group's ``buf_4``. Each scan chain is gated on
its way to the pad, past its last functional load, on the first net that
lies on Metal4 and below where one exists. The table lists every spare
used, from the stage's log.

======================= ===== ===================== ==================================================
Spare                   Group Farthest pin (um)     Function
======================= ===== ===================== ==================================================
``spare_49_inv_1_0``    49    34.9                  ``link_valid``, two hold delays on
``spare_49_nand2_1_0``  49    66.4                  no burst start on this edge
``spare_49_nor2_1_0``   49    326.5                 no word taken and no FIFO write
``spare_49_nand2_1_1``  49    9.1                   a word in the capture stages or written
``spare_49_buf_4_0``    49    597.6                 the wire to group 0
``spare_0_mux2_1_0``    0     597.6                 hold while the link domain is in reset
``spare_0_inv_1_0``     0     11.9                  tie-high for the flop's reset
``spare_0_sdfrbpq_1_0`` 0     70.8                  the held flag, link clock
``spare_0_nor2_1_0``    0     211.1                 nothing at the head or in the FIFO
``spare_0_inv_1_1``     0     20.3                  flag inverted
``spare_0_nand2_1_0``   0     20.3                  any word discarded
``spare_0_nand2_1_1``   0     61.1                  a packet in flight or nothing discarded
``spare_0_and2_1_0``    0     68.3                  release 1.1's no-count term, qualified
``spare_1_and2_1_0``    1     838.8                 chain 0 at its pad
``spare_17_and2_1_0``   17    323.5                 chain 1, ahead of two inverters
``spare_19_inv_1_0``    19    13.2                  tie-high for the multiplexer
``spare_19_mux2_1_0``   19    688.3                 chain 2, ahead of its last inverter
``spare_39_and2_1_0``   39    1165.6                chain 3, ahead of two inverters and a buffer
======================= ===== ===================== ==================================================

The farthest pin of a scan-output gate is the ``scan_mode`` pad or the
buffer of its tree that the gate takes. The patch file holds 54 pin
edits: the 18 spares, four base cells' inputs (``_37210_/B1``,
``rebuffer11390/A``, ``rebuffer11692/A``, ``rebuffer11471/A``) and the
``c2p`` pin of ``u_pad_scan_out_0``. After it the census reads:

========================= ==== ====
Kind                      Used Left
========================= ==== ====
``sg13g2_sdfrbpq_1``      1    103
``sg13g2_nand2_1``        4    100
``sg13g2_nor2_1``         2    102
``sg13g2_inv_1``          4    100
``sg13g2_and2_1``         4    100
``sg13g2_mux2_1``         2    50
``sg13g2_a21oi_1``        0    52
``sg13g2_xor2_1``         0    52
``sg13g2_buf_2``          0    52
``sg13g2_buf_4``          1    51
========================= ==== ====

By group, 0 uses 8 of its 15 cells, 49 uses 5, 19 uses 2, and 1, 17 and
39 one each. The other 46 groups are untouched.

The stage rerouted 47 nets, 18 of them new, on Metal1 to Metal4 with
every other signal and clock wire fixed, and the router left no
violation. The stage took 5 s, and the GDS on the base's
fill 415 s.

3 Attempts
==========

The first mapping put the four scan-output gates beside their pads, as
release 1.1's trial did. Three of those pad nets reach their pads on
Metal5, TopMetal1 and TopMetal2, and a rerouted net keeps none of its
wire, so that mapping would have cut every metal mask again. The second
moved each gate in front of the first cell that drives only the pad. Its
gate for chain 2 sat in front of a buffer that also feeds the FIFO's read
multiplexer, which the reading of the netlist caught before any run: the
buffer's other load is functional, and the gate would have read entry 0
bit 13 as 0 outside scan mode. The third, released, gates chain 2 with a
multiplexer behind that buffer's branch and chain 3 on ``net9957``, the
only two places where the patch takes Metal5 segments away (three
segments and their Via4s).

The flag's next state first came from the end of ``link_valid``'s five
hold delays, and its ``nand2_1`` drove the 600 um wire itself: setup from
``link_valid`` read +0.174 ns at the slow corner. Taking ``link_valid``
two delays on and driving the wire from the group's ``buf_4`` gave
+2.781 ns, with hold +0.404 ns in func and +0.087 ns in shift at the fast
corner.

The constraints of release 1.1 bounded ``scan_out`` in func and bist with
a maximum delay and a hold false path. Both matched no path once the
outputs were constant (sign-off's exception check), and with neither the
outputs were unconstrained (the constrained check). They now take a zero
output delay, stated in a port entry, and the base keeps release 1.1's
constraint files (section 4).

4 The base
==========

Release 1.1's synthesized netlist, its constraint files and the SHA-256
of its netlist, final DEF and GDS are committed in eco/release_1_1. The
flow's own stages, unchanged since release 1.1, rebuild the base from
them, and the build stops unless the DEF and the GDS match. Synthesis of
commit ``73cf1b5`` from the history gave the committed netlist again
(``make base-sources-check``, 5 s).

5 Masks
=======

The own layer comparison of the final GDS with the base's
(``make masks``, 7 min) reads:

==================== ======= ========== ========== ========= ========== ========
Layer                GDS     Base       Patched    Differing Area um2   Verdict
==================== ======= ========== ========== ========= ========== ========
Metal1.drawing       8/0     25980931   25980935   86        14.629     changed
Metal2.drawing       10/0    12394666   12394835   193       237.625    changed
Metal2.filler        10/22   186040     185990     50        500.000    changed
Via1.drawing         19/0    8935013    8935037    87        3.132      changed
Via2.drawing         29/0    4501498    4501586    222       8.014      changed
Metal3.drawing       30/0    4766925    4767220    149       1027.723   changed
Metal3.filler        30/22   95868      95530      338       3380.000   changed
Via3.drawing         49/0    2476926    2476994    96        3.466      changed
Metal4.drawing       50/0    389662     389763     51        624.959    changed
Metal4.filler        50/22   108150     108055     95        950.000    changed
Via4.drawing         66/0    1358317    1358311    6         0.217      changed
Metal5.drawing       67/0    91962      91953      3         90.063     changed
TopVia1.drawing      125/0   405602     405602     0         0.000      same
TopMetal1.drawing    126/0   25886      25886      0         0.000      same
TopMetal1.filler     126/22  14005      14005      0         0.000      same
TopVia2.drawing      133/0   207740     207740     0         0.000      same
TopMetal2.drawing    134/0   5824       5824       0         0.000      same
TopMetal2.filler     134/22  28274      28274      0         0.000      same
==================== ======= ========== ========== ========= ========== ========

The 19 layers outside the metal stack are the base's (``PASS: 19 layers
outside the metal stack identical, 66845218 shapes in the reference``), as
are the pin, boundary and text layers of the stack. The patch took out 483
fill tiles: 50 on Metal2, 338 on Metal3 and 95 on Metal4.

The metal and via layers change only where the patch's wires and the fill
tiles that they block lie. Metal1 and Via1 change at the spare pins and
the tie nets that lost them, Metal2 to Metal4 and Via2 and Via3 carry the
new wires, and Metal5 and Via4 lose the three segments of chains 2 and 3.
TopVia1, TopMetal1, TopVia2 and TopMetal2 and their fill are the base's.

6 Timing before and after
=========================

The flow's final timing on sign-off's extraction, release 1.1 against
release 1.2, in ns, each cell release 1.1's figure first (bist reads as
func in every class):

====================== ============= ============= ============= =============
Class                  func setup,   func hold,    shift setup,  shift hold,
                       slow          fast          slow          fast
====================== ============= ============= ============= =============
register paths         +0.838 +0.838 +0.110 +0.110 +31.13 +31.13 +0.110 +0.110
register resets        +2.658 +2.657 +0.289 +0.289 --            --
link inputs            +1.635 +1.635 +0.580 +0.404 +20.84 +20.85 +0.263 +0.087
reset pins             +1.319 +1.319 --            +15.69 +15.69 +0.456 +0.456
report outputs         +6.080 +6.086 +0.885 +0.882 +10.59 +10.59 +4.051 +4.050
test and status pins   +4.571 +4.571 --            +13.96 +13.97 +0.361 +0.362
test outputs           +3.349 +3.349 --            +15.27 +15.04 +2.038 +2.151
link to core           +6.964 +6.354 --            --            --
core to link           +7.693 +7.693 --            --            --
====================== ============= ============= ============= =============

Two classes move. The link flag's crossing into the parser, +6.354 ns
within its bound of one core period, is now the worst crossing, and the
hold of ``link_valid`` into the flag's flop, +0.404 ns in func and
+0.087 ns in shift, is the worst link input. In func and bist the scan
outputs carry no path, and the test outputs' figure is ``bist_fail``'s.

The patched paths, with their worst setup at the slow corner and hold at
the fast corner (``make patch-timing``):

============================ ========= ========= ========= ========= ========= =========
Net                          func      func      bist      bist      shift     shift
                             setup     hold      setup     hold      setup     hold
============================ ========= ========= ========= ========= ========= =========
``eco_burst_start_n``        +2.781    +0.404    +2.781    +0.404    +21.990   +0.087
``eco_capture_idle``         +6.354    --        +6.354    --        +36.283   +0.563
``eco_capture_next``         +2.781    +0.248    +2.781    +0.248    +17.511   +0.087
``eco_capture_pending``      +6.354    +0.248    +6.354    +0.248    +36.283   +0.248
``eco_capture_word``         +2.781    +0.404    +2.781    +0.404    +21.990   +0.087
``eco_capture_word_far``     +2.781    +0.404    +2.781    +0.404    +21.990   +0.087
``eco_count_withheld``       +6.354    +0.599    +6.354    +0.599    +35.021   +0.563
``eco_discarded``            +6.354    +0.641    +6.354    +0.641    +35.021   +0.563
``eco_link_valid``           +2.781    +0.404    +2.781    +0.404    +21.990   +0.087
``eco_no_capture``           +6.273    +0.603    +6.273    +0.603    +36.273   +0.603
``eco_nothing_waiting``      +4.729    +0.641    +4.729    +0.641    +35.021   +0.641
``eco_reset_no_count``       +6.354    +0.586    +6.354    +0.586    +34.574   +0.563
``eco_scan_out_0``           --        --        --        --        +16.655   +2.151
``eco_scan_out_1``           --        --        --        --        +15.058   +2.625
``eco_scan_out_2_n``         --        --        --        --        +15.037   +2.785
``eco_scan_out_3``           --        --        --        --        +15.052   +2.824
``eco_tie_high_0``           --        --        --        --        --        --
``eco_tie_high_19``          --        --        --        --        --        --
============================ ========= ========= ========= ========= ========= =========

A dash marks a net with no timed path in that mode: the tie-highs, and the
scan-output gates outside shift. The nets of the base that the patch
rewired read at least +1.780 ns of setup and +0.087 ns of hold in every
mode (the report lists them too).

7 Sign-off
==========

The release run's sign-off ended in SIGNOFF PASS with 30 checks, among
them every check of release 1.1 and the frozen check against the base
(rebuilt, levels, faults and record not applicable)::

    PASS  size         2 of 2 items passed, 7 s
    PASS  slack        63 of 63 items passed, 258 s
    PASS  frozen       11 of 11 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  crossings    12 of 12 items passed
    PASS  rtl          7 of 7 items passed, 1199 s
    PASS  lvs          25 of 25 items passed, 2321 s
    PASS  drc          3 of 3 items passed, 3959 s
    SIGNOFF PASS occupancy_chip: 30 passed; not applicable: rebuilt, levels, faults, record

It read setup +0.836 ns, hold +0.086 ns, 59.49 mW and the die area goal,
recorded in runs/signoff.csv. Every own check passed but the floorplan check's
utilization window (51.08% against 52 +- 0.5, listed): the scan flush
(1699/1699/1699/1699, 104 spare flops apart, 1 in use), ``scan-out``,
outputs after reset, BIST in 51,240 cycles, ``link-reset-gate`` (48
cases, 56 reports), skew, clock segments, keep-out, TopMetal2 spacing,
the power and IR maps (virus 51.38 mW against workload 28.68 mW), the
mask comparison and the patched-path timing. ``make signoff`` took 102
minutes, the patch stage 5 s of it.

The first release run, from commit ``7209a13``, ended in errors of the
size, equivalence and gate-level checks, because a clean build of the
patched layout never synthesized the new RTL, which is sign-off's
reference netlist. ``make signoff`` now builds it, and the release was cut
again from ``ef084e4``. Its layout equals that of the first run and of the
build before it (GDS SHA-256 ``62428458...``), on which the kit's stricter
antenna deck ran for 2 h 5 min on four threads and read 0 markers in all
31 rules.

8 Not done
==========

- A new layout from this RTL would not hold ``scan_out`` low: the RTL's
  scan outputs are constant in synthesis, and the flow's stitch wires the
  chains straight to the pads. The stitch would need gates with
  ``scan_mode`` at the chain ends.
- No test covers the waiting-header term after a FIFO overflow (section
  1), and the rule's limits where two packets are lost stand as stated in
  the interface description.
