.. ============================================================================
.. runs.rst    table of implementation runs
.. ============================================================================

====
Runs
====

Each row below is one run of the flow on the whole chip. Slack is in ns at
the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup
uncertainty, and hold at the same corner before any hold repair. Clocks are
ideal until the clock tree exists. Overflow and DRC count stay empty until
routing runs. Area is the placed standard-cell area without pads and
macros.

==== ======================== ========== ======== ======== ========== ======== ========= =============
Run  Stage reached            Commit     WNS      TNS      Hold WNS   Overflow DRC count Area (um2)
==== ======================== ========== ======== ======== ========== ======== ========= =============
1    synthesis, 16 peaks      7f6e9dd    +0.33 e  0        --         --       --        --
2    synthesis, 32 peaks      33013a0    +0.26 e  0        --         --       --        --
3    detailed placement       151318a    +0.80    0        -0.51      --       --        679,297
4    detailed placement       eb4aa27    +1.29    0        -0.41      --       --        679,297
5    routed, GDS, sign-off    ba9c076    +0.258   0        +0.050 f   0        209,185   751,993
6    routed, grid/fill fix    ab7b853    +0.280   0        +0.058 f   0        0 (part)  748,302
7    routed, 194 um channels  --         +0.339   0        +0.103 f   0        --        764,262
8    routed, sign-off pass    d6d79e0    +0.752   0        +0.108 f   0        0         755,012
9    bond pads, routing error 2a89e73    +0.361   0        +0.090 f   0        0         752,551
10   bond pads, sign-off pass f56f149    +0.193   0        +0.101 f   0        0         764,028
11   sign-off's extraction    --         +0.510   0        +0.107 f   0        0         --
12   chains by clock leaf     f72a8aa    +0.535   0        +0.114 f   0        0         739,586
13   link domain together     --         +0.244   0        +0.114 f   0        0         --
14   second routed round      a531175    +0.575   0        +0.114 f   0        0         750,501
15   buffer at slow SRAM pin  ad5c424    +0.576   0        +0.114 f   0        0         750,510
16   spares, gate copies      73cf1b5    +0.836   0        +0.110 f   0        0         744,401
17   metal-only patch         ef084e4    +0.836   0        +0.086 f   0        0         744,401
18   new outline, 2.0         f2d3f7a    +0.683   0        +0.120 f   0        0         752,591
19   designed clock, 2.1      b379420    +0.925   0        +0.111 f   0        0         798,478
20   clock in its area, 2.2   1d6ca1e    +0.448   0        +0.119 f   0        0         753,999
21   link receiver, 2.3       aaffe41    +0.810   0        +0.108 f   0        0         758,902
22   link domain together 2.4 56d71cb    +0.928   0        +0.067 f   0        0         757,721
23   gates at registers, 2.5  8ad82f8    +0.899   0        +0.053 f   0        0         750,924
24   antenna diodes, 2.6      623e3b8    +0.899   0        +0.061 f   0        0         758,064
25   clock nets in ECO, 2.7   43e412f    +0.886   0        +0.061 f   0        0         758,027
==== ======================== ========== ======== ======== ========== ======== ========= =============

Slack marked e is synthesis's own estimate of the layout. Run 5 is the
sign-off command's whole run on the routed layout with extracted
parasitics, and its hold figure (f) is at the fast corner. Run 6 rebuilt
the layout with the fill snapped to the drawing grid and kept from the
seal ring, and with 5 um bands beside the wide TopMetal2 supply lines
(commit ab7b853). The kit's main, front-end, well and density decks and five
of the six extra decks read 0 markers; the last extra deck had not
finished. Sign-off's timing check passed on it, its electrical check found one SRAM data pin
at 0.386 ns of slew against 0.38 ns at the fast corner, and the project's
own checks read a skew of 0.283 ns (slow) and 0.119 ns (fast) over flops
and the 36 macro clock pins in func and bist, and no TopMetal2 pair
closer than 5 um. Run 4 times the
three modes in their own sessions: func +1.29 ns, shift +15.50 ns and bist
+1.29 ns. Records of the runs that decided something:

- Occupancy processor: run 1 and 2, first synthesis and ``PEAK_COUNT``
- Occupancy processor: run 3 and 4, first placement
- Occupancy processor: run 5, first routed layout and whole sign-off
- Occupancy processor: runs 7 and 8, outline at 52% and sign-off pass
- Occupancy processor: runs 9 and 10, bond pads
- Occupancy processor: runs 11 to 15, closure on sign-off's wires
- Occupancy processor: release 1.0 (run 15's layout)
- Occupancy processor: run 16, spare cells and the clock tree (release 1.1)
- Occupancy processor: run 17, a metal-only patch (release 1.2)
- Occupancy processor: run 18, a new outline (release 2.0)
- Occupancy processor: run 19, a designed clock (release 2.1)
- Occupancy processor: run 20, the designed clock in its area (release 2.2)
- Occupancy processor: run 21, link receiver mends (release 2.3)
- Occupancy processor: run 22, link domain placement (release 2.4)
- Occupancy processor: run 23, gates at their registers (release 2.5)
- Occupancy processor: run 24, antenna diodes (release 2.6)
- Occupancy processor: run 25, clock nets in the ECO rounds (release 2.7)

Run 16's area includes 14,530 um2 of spare cells, and its trials are
listed in its own record. Run 17 is run 16's layout rebuilt and patched in
metal on 18 of those spares, so its cells and area are run 16's. Run 18
lays the chip out anew on the outline derived from the measured cell area,
and its area is that of the final layout with 13,971 um2 of spare cells;
its outline and tree trials are listed in its own record. Run 19 lays
out release 2.0's placement with a clock distribution designed from the
floorplan, and its area is that of the final layout with 13,971 um2 of
spare cells; its eleven tree trials are listed in its own record. Run 20
keeps that distribution and takes its cost back, with the area of the final
layout and 13,971 um2 of spare cells; its fourteen trial layouts are
listed in its own record. Run 21 lays out the mended RTL on the same flow,
with the area of the final layout and 15,368 um2 of spare cells; its three
trial layouts are listed in its own record. Run 22 lays out the same RTL
with the link domain in one region, with the area of the final layout and
13,971 um2 of spare cells; its nine trial layouts are listed in its own
record. Run 23 lays out the same RTL with the clock gates at their
registers and the output pads' registers beside the pads, with the area of
the final layout and 14,250 um2 of spare cells; its four trial layouts are
listed in its own record. Run 24 lays out the same RTL with antenna
diodes at the SRAM and pad inputs and at gates past 0.70 of their limit,
with the area of the final layout and 14,250 um2 of spare cells; its
five trial layouts are listed in its own record. Run 25
keeps run 24's routed layout and cures clock nets with metal bridges
before diodes in the ECO rounds, with the area of the final layout and
14,250 um2 of spare cells; its four trial layouts are listed in its own
record. Run 7 built the working tree
of run 8 with 194 um channels and was not committed. Runs 7 and 8 also buffer the far SRAM inputs in the ECO stage.
Runs 11 to 15 are timed by the flow on sign-off's extraction, which
reads the same slack as the sign-off command (section 1 of their record);
runs 12 and 15 give sign-off's own figures. runs/signoff.csv holds the main
figures of the release run of run 15's layout, written by the sign-off command's ``--record`` option and compared
by its record check. Run 9's
whole run failed in its routing check only.
