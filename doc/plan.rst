.. ============================================================================
.. plan.rst    design specification, floorplan and clocking
.. ============================================================================

=========================================
Occupancy processor: design specification
=========================================

The occupancy processor (``occupancy_chip``) is a full chip in IHP SG13G2
with 64 pads, 14 SRAM macros and about 32,000 standard cells, clocked at
103 MHz. It takes disparity lines from a stereo matcher, keeps a learned
background disparity for each pixel, projects each foreground pixel onto a
64 x 64 floor grid, counts the points and keeps the highest point of each
grid cell, and reports the strongest local maxima of each frame. The
behaviour at the pins is given in the Occupancy processor: interface
description. This document gives the design behind it.

Figures marked *estimate* are planned values. They are replaced by the
first synthesis or layout run that measures them (section 9).

1 Design
========

1.1 Data flow
-------------

Link words are captured on ``link_clk`` and cross into the core clock in a
16-entry FIFO. The receiver parses packets, writes configuration registers
and passes pixels on with their line and column. The background model
compares each pixel with its stored background, updates the background and
marks foreground pixels. The point transform turns a foreground pixel into a
depth, a ray and a floor position, and drops points outside the grid or
below the minimum height. The scatter accumulator adds each point to one of
two grid banks, one point a cycle. When a frame ends the banks are swapped,
and the peak finder scans the finished bank for 3 x 3 maxima, clears it and
hands the strongest peaks to the output port, which sends the report at one
byte per ``out_clk`` cycle.

Nothing in the core stalls. Each unit takes one pixel or point a cycle, so
the only buffer is the link FIFO, and it stays nearly empty because
``core_clk`` is 3% faster than ``link_clk``.

1.2 Units
---------

The core is made of the units below. The cell counts are *estimates* at
``PEAK_COUNT`` = 16 and add up to 29,400.

=========================== ================================================ ======================== ===============
Unit                        Function                                         Memories                 Planned cells
=========================== ================================================ ======================== ===============
``link_receiver``           link capture, FIFO, packet parsing, error counts none                     2,000
``configuration_registers`` shadow and active settings, frame switching      none                     800
``background_model``        background store, foreground test, update        10 x 1P 1024x64          5,500
``point_transform``         divider, ray stepping, multiplies, quantizer     none                     8,000
``scatter_accumulator``     grid banks, point update with forwarding         4 x 2P 1024x32           3,000
``peak_finder``             3 x 3 maxima, bank clear, strongest-peak list    grid banks, shared       5,000
``output_port``             report queue, byte serializer, ``out_clk``       none                     800
``memory_bist``             March C- over all 14 macros                      all, through BIST ports  4,000
``clock_reset``             reset synchronizers, link clock test mux         none                     300
=========================== ================================================ ======================== ===============

The macros are ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` for the background and
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` for the grid, each behind its wrapper
(``sram_background``, ``sram_grid``).

The counts are corrected at the first synthesis. ``PEAK_COUNT`` is then set
within 8 to 32 to the value whose logic cell count comes nearest 32,000, and
the chosen value is recorded in the README.

2 Pipelines
===========

2.1 Background model
--------------------

Pixel (x, y) lives in byte x mod 8 of word (y x ``WIDTH`` + x) / 8, and
background macro i holds words 1024 i to 1024 i + 1023. A full window uses
9,600 words. Because ``WIDTH`` is a multiple of 8, each line starts on a
word boundary. The single-port macro is accessed once for reading and once
for writing in each group of eight pixels, as the table below shows for group g.

================================== ==================================================
Event                              Macro access
================================== ==================================================
first pixel of a line              read of its own word
pixels of group g                  compare and update in the merged word
eighth pixel of group g            read of word g + 1, unless the line ends there
group g closed                     write of word g, in the first cycle without a read
================================== ==================================================

Pixels pass a short delay line, so the read data is captured at the macro
pins before the first pixel of its group reaches the compare. The whole word
is written back, so pixels of a short line that did not arrive keep their
background. A read must not reach the macro before a waiting write of the
same word. The only case is a short line 0 followed at once by the line 0 of
a new frame, and its write must go first. Only one macro is busy at a time,
and it is idle three cycles in four.

2.2 Point transform
-------------------

The transform is a fixed pipeline with one valid bit per stage. Its stages
are listed below.

======================= ======== ===================================================
Step                    Cycles   Work
======================= ======== ===================================================
saturation test         1        ``DEPTH_K`` against word x 2^16, forcing Z = 65535
divider                 16       one quotient bit a stage
multiplies              2        Z x rx, Z x ry and Z x rz, each in two stages
quantizer               1        offsets, camera height, range and height tests
======================= ======== ===================================================

The ray is formed alongside the divider in a 28-bit sum with 12 fraction
bits below the output LSB. Line numbers can skip, so the line term (r0 x
2^12 + line x ``LINE_STEP``) is not stepped but multiplied out, in two
stages, when the first pixel of a line arrives. The ray then steps by
``PIXEL_STEP`` at each pixel. The sum equals the closed form of the
interface description, section 4.2, bit for bit. The host rounds the real
steps to 2^-12, and the last pixel of a full frame is 239 + 319 = 558 steps
from the start, so the rounding error there is at most 558 x 2^-12 = 0.14
LSB.

2.3 Scatter accumulator
-----------------------

A grid word holds four 8-bit cells. The active bank is one height macro and
one count macro, both read on port A and written on port B with a byte mask,
so a point completes each cycle. The table follows point p.

===== ======= ==========================================================================
Cycle Stage   Action
===== ======= ==========================================================================
t     A0      word address and bank bit on port A of both macros
t+1   A1      macro access, read data at the pins about 7.5 ns after the edge
t+2   A2      read data captured at the pins, merge, count + 1 saturating and height max
t+3   A3      byte-masked write on port B
===== ======= ==========================================================================

The macro does not resolve a read and a write of one word on the same edge,
and point p-3 writes on the edge that takes p's read address. A2 therefore
compares the 10-bit word address and bank of p with those of p-1, p-2 and
p-3 and takes the merged word of the newest match in place of the read data.
Each merged word already holds the updates of the points before it, so the
result is correct for any spacing of hits on a cell or word. The compare,
select, increment and maximum form a loop of one cycle.

Each point carries its bank bit from A0. The bank toggles when the
frame-end marker enters A0, and the finished bank passes to the peak finder
when the marker leaves A3.

2.4 Peak finder
---------------

The finished bank is scanned one centre row at a time on port A. The
table gives the work for centre row r.

==================== ======== ======================================================
Step                 Cycles   Action
==================== ======== ======================================================
read rows r-1 to r+1 48       each word column in turn, count and height together
test 64 centres      in line  3 x 3 rule, cells outside the grid read as count 0
clear row r-1        16       zero writes on port B, behind the last read of the row
==================== ======== ======================================================

A zero write does not meet a read of the same word on one edge. Rows 62 and 63
are both cleared after the last centre row, so every word of the bank is
zero at the end of the pass. The pass takes 64 x 48 = 3,072 cycles plus the
final clear, about 3,100 cycles. Two neighbouring cells of a row cannot both
be peaks, so a row gives at most 32 candidates in its 48 cycles. They enter
a list of ``PEAK_COUNT`` entries sorted by count, height and raster index,
one candidate a cycle. The threshold used is the one that came with the
bank.

During a learning frame both banks are cleared, all four macros at once in
1,024 cycles, after the scan of the previous frame has ended.

2.5 Frame timing
----------------

The shortest complete frame is the 64 x 64 window. A line is at least 66
link cycles (header, 64 pixels and one idle cycle), so the frame lasts at
least 64 x 66 x 10 ns = 42.2 µs, or 4,351 core cycles. A scan of about 3,100
cycles followed by the learning clear of 1,024 cycles fits with about 220
cycles to spare for the pipeline. A full 320 x 240 frame lasts about 79,600
core cycles, of which the scan takes 4%.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The chip has three clocks.

============= ======================== ========================= =========================================
Clock         Period                   Source                    Domain
============= ======================== ========================= =========================================
``core_clk``  9.708 ns, 40 ns in shift ``core_clk`` pad          all logic but the link write side
``link_clk``  10.0 ns                  ``link_clk`` pad          link input flops, FIFO write side
``out_clk``   38.832 ns                generated on the port     forwarded only, clocks no flop
============= ======================== ========================= =========================================

``link_clk`` is asynchronous to ``core_clk``. In ``scan_mode`` a
``clock_mux`` puts the link domain on ``core_clk``. Skew over every flop and
the 36 macro clock pins (two on each background macro, four on each grid
macro) must stay within 0.7 ns.

3.2 Link crossing
-----------------

Link words are written into a 16-entry FIFO on ``link_clk`` and read on
``core_clk``. The write and read pointers cross in Gray code through
two-flop synchronizers, as do the FIFO's overflow count and its write-side
reset flag. A toggle that marks a burst running at a link release takes one
flop more than the reset flag, so the parser reads it after the reset that it
belongs to. All paths between the domains are bounded by a
maximum delay of one core period, measured without clock latency, so a word
is stable before the synchronized pointer that points past it. Hold is not
checked on these paths.

3.3 Output port
---------------

``out_clk`` is made by a divide-by-four counter in the output port, and
``out_data`` and ``out_valid`` change on the core edge one cycle after
``out_clk`` rises. At the receiver the data is stable from one core period
after a rising ``out_clk`` to one core period after the next. With the 17 ns
output delay the setup slack is 38.832 - 9.708 - 17 = 12.1 ns, and hold has
the 9.7 ns core period less the pad-to-pad skew, about 9 ns. The constraints
state this with a multicycle path of three core cycles for setup and three
for hold, so that hold is checked against the rising ``out_clk`` one core
period before the data leaves (a hold requirement of -9.708 ns). The
testbench asserts the relation at the pins while ``bist_en`` is low. While
it is high the BIST hold keeps the port in reset, which the port phase run
asserts at the pins, so the memory BIST mode takes the same relation.

3.4 Resets
----------

Both resets are asserted asynchronously and released through a synchronizer
in each domain that they clear. The core reset has a synchronizer of its own
on the link clock for the FIFO's overflow count and the burst toggle, which a
link reset keeps.

================ ========================================== ==================================================
Reset            Clears                                     Release
================ ========================================== ==================================================
``core_rst_n``   every flop of both domains                 synchronized in each domain, learning requested
``link_rst_n``   link domain                                the read side drops the packet in flight and
                                                            empties the FIFO
``bist_en`` high all units but the BIST, link write side    as ``core_rst_n`` when ``bist_en`` falls
================ ========================================== ==================================================

After a reset the receiver takes no word until it has seen ``link_valid``
low for one cycle. The minimum lengths are given in the interface
description, section 6.1. In ``scan_mode`` the synchronizers are bypassed so
that the reset pins reach the flops directly.

3.5 Modes
---------

The mode is set by three pins, and each mode has its own constraints, which
hold the pins with case analysis.

========== ============= =========== =========== ==============================================================
Mode       ``scan_mode`` ``scan_en`` ``bist_en`` Timed
========== ============= =========== =========== ==============================================================
``func``   0             0           0           datapath at 103 MHz, link inputs, crossing bounds, output port
``shift``  1             free        0           shift and capture at 25 MHz, 16 ns at all pins
``bist``   0             0           1           BIST at 103 MHz through the macro BIST ports, pins as ``func``
========== ============= =========== =========== ==============================================================

``scan_en`` is left free in ``shift`` so that shift and capture paths are
both timed. The link and core domains share ``core_clk`` in that mode and no
asynchronous exception is set between them.

3.6 Scan
--------

All flops are replaced by scan flops after the floorplan, and four chains
are stitched by location after global placement, balanced within one flop.
Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``, with the
test enable on ``scan_en``. No chain ends on the first stage of a
synchronizer, because that flop can go metastable in ``func`` and would
drive a ``scan_out`` pad directly.

3.7 Clock distribution
----------------------

The core clock enters at the ``core_clk`` pad on the south edge, 1,927 µm
from the die's west edge and just west of the spine. Its sinks are 6,797
flops, 2,455 of them on the pad net and the rest behind 99 clock gates, the
36 macro clock pins, the link clock multiplexer and the spare flops (section
5.5). They lie in C1, C2, the spine, the north band and the east end of R5.
From release 2.1 the distribution has two parts: a top level that the flow
builds from the floorplan, and leaf trees that the tree builder makes inside
each region.

**Clock gates by region.** A clock gate drives the registers that share its
enable, wherever the units that read them are placed. Before the tree is
built, every gate whose registers span more than 1,000 µm (half the
perimeter of their bounding box) is copied by region, so that each copy
drives the registers of one region from their centre. The regions come from
clustering the registers' pins, with as many regions as are needed to bring
each within 500 µm, and no more than one region for every 16 registers. The
copies share the gate's clock, enable and test enable, so the logic is
unchanged. Every other gate is moved to the register nearest the centre of
its registers, since the placer puts a gate by its enable, and a gate left
there starts its whole leaf tree that far from the registers.

**Top level.** The pad drives one root cell at the south end of the spine.
The root drives one net up the spine, and that net carries the rib cells.
Each rib cell drives one net along a band between macro rows, which carries
up to eight tap cells, and each tap cell sits in one region of sinks and
drives that region's leaf tree. The root and the ribs are
``sg13g2_buf_16`` and the taps ``sg13g2_buf_8``, and every way from the pad
passes exactly one root, one rib and one tap cell. The nets of the top
level are routed on TopMetal1 and TopMetal2 ahead of every other net, and
the router reports any of them that leaves those layers. On the top metals
a 2.35 mm net has about 30 Ω, so its wire delay is a few picoseconds, and
the rib inputs of run 21 arrive within 11 ps of each other (release 2.1:
0.10 ns, where the router took parts of the spine down to Metal4).

A root at the middle of the spine was tried first, fed over 1.2 mm of
trunk from the pad: the pad alone gave it a 0.97 ns edge, and a trunk cell
would add a level to every way, so the root stays beside the pad. The rib
and tap cells stand where TopMetal2 is free above them, at most 16 rows
from their place. In run 20 one rib cell beside a TopMetal2 strap band
could not reach the top metals, and the router took 3.2 mm of that rib down
to Metal5 and Metal4, which made its taps 0.45 ns late.

The taps are placed from the sinks on the pad net after the gate copies
exist. These sinks, the SRAM clock pins among them, are first taken to the
band between macro rows nearest their height: the gaps of at least 30 µm
between the macros of each column give seven bands. A region thus never
spans a macro row, whose leaf wires would have to cross it. Each pin counts
with the registers and macro pins below it, so that a clock gate of 100
registers weighs 100. Each band is then cut at the weighted median, across
its longer side, until every region holds at most 192 sinks within 600 µm,
and a region of fewer than 64 sinks joins the nearest one. With fanout 8,
192 sinks need three levels and 64 two, so every leaf tree has two or three
levels over its registers, besides its gates. The link clock multiplexer
gets a tap of its own, outside the regions, because it only times scan
shift through this input. The taps, the multiplexer's among them, are cut
in order of height into as few ribs as the fanout limit of 8 allows, with
counts that differ by one at most, and each rib runs along the band nearest
its taps' mean height. Rib cells whose ribs share a band stand 60 µm apart
along the spine, centred on the band, half the pitch of the grid's straps,
so that no two draw their edge current from one stretch of the grid. The multiplexer's tap thus joins the rib of its own
band. In scan shift every link flop lies that far behind it, and run 21's
ribs of eight taps left room only in the northern rib, 660 µm away. Release 2.0's outline gives 7 ribs, with
48 region taps on run 20's placement, 53 on run 21's, 54 on run 22's and 51 on run 23's.

**Leaf trees.** The tree builder first builds the nets behind the clock
gates, the link clock's nets among them, and then each tap's net, so that
in the second run it sees the time behind the gates and balances the gated
branches against the ungated registers of the same tap. A single run over
all nets left the gated branches 0.95 ns behind the others within a tap.
The builder's second run resizes the trees behind the gates from the whole
library, whatever buffer list it is given, and in release 2.1 it made them
of ``sg13g2_inv_16`` to meet the skew bound (911 such cells, 54,448 µm² of
clock cells below the taps, leaves of at most eight pins within 60 µm).
The cells of sizes 8 and 16 are therefore barred for both runs, and the
leaf trees take sizes 2 and 4 alone, which gave 28,403 µm² of clock cells
in run 20 and 26,419 µm² in run 21. The builder's skew bound of 0.15 ns holds within each
tap's tree, and its leaves aim at 0.18 ns of slew at the slow corner, about
0.13 ns typical, within sign-off's 150 ps. A limit of 8 on every net's
fanout is set for the builder, because the library's limit binds clock nets
too. After the tree each scan chain is stitched again, tap by tap and leaf
by leaf within a tap.

**SRAM clock pins.** The SRAM inputs hold 0.3 to 0.5 ns at the fast
corner, more with a slow clock edge, so each SRAM clock pin is moved up its
leaf tree to the first net of its own polarity at least one cell above its
leaf, never past a clock gate or the tap. A pin stays on its leaf where
that net has no room under the fanout limit, because release 2.2 moved
such a pin further up and its lead took the skew over flops and macro pins
to 0.717 ns (run record 20, section 9). The pins then see the edge one
tree cell before the registers of their tap, and read data, which flops
at the macro's pins capture, gains the same. Where a tap's leaf tree is
shallow, one cell above the leaf can be the tap's own net, far ahead of
the registers below the deeper branches, and the builder fills the nets
between to the fanout limit. A pin that then leads the mean of its tap's
registers by more than 0.25 ns at the slow corner, on the placement
estimate, gets ``sg13g2_buf_1`` delay cells in front of it, one at a time
and measured again, until it is within 0.25 ns (at most four); the pins of
one macro on one net share them.

**Balance.** The leaf trees differ in depth with their gates, so the flow
balances the taps once they stand. Each region tap whose flops see the
edge earlier, on average, than the latest tap's gets ``sg13g2_buf_1``
delay cells in front of it, as many as the difference holds the cell's
delay, in rounds measured again each time, and only short of the target.
The balance runs on the placement estimate after the tree, and again on the
global routes. The cells of the top level and the delay cells are kept out
of later repairs.

**Budget.** The budget of each segment is computed from the slow-corner
Liberty, the wire lengths of the floorplan and the leaf trees that this
section designs by ``flow/clock_budget.py``, and compared with ``make
clock-top`` after each layout. It gives the mean arrival over the
registers, which is sign-off's clock latency. The top level is modelled
from its cells and the top-metal wires of the outline. Below a tap, the
slowest way is that of the deepest region: at most 192 sinks within
600 µm, all behind one gate, so a cell over the gates drives eight gates
over an eighth of the region, the gate one cell beside it, that cell eight
cells over the whole region, the next level eight over an eighth, and the
last cell eight flops over a sixty-fourth, each cell a size-4 buffer. An
eight-pin net over a square of side *a* is taken as 0.75 · √8 · *a*, the
usual estimate of a rectilinear Steiner tree over random pins, on the top
metals for nets that reach no register and on the lower metals into the
flops. The balance brings every other tap up to the latest one only
short of it, by up to one delay cell, so the mean lies half a delay
cell's step below the slowest way. The table below is the output for
release 2.0's outline, with seven ribs of seven taps.

.. include:: clock_budget.txt
   :literal:

**Settings.** Each setting of the stage has the following reason.

=============================== =================== ==========================================================
Setting                         Value               Reason
=============================== =================== ==========================================================
root and rib cells              ``sg13g2_buf_16``   The strongest buffer. It drives a 2.35 mm top-metal net
                                                    and eight inputs in about 0.25 ns.
tap cell                        ``sg13g2_buf_8``    It drives at most eight size-4 inputs of its leaf tree.
top-level layers                TopMetal1, 2        Thick metal, whose resistance leaves the top level
                                                    isochronous. These nets are routed first.
bands                           gaps of 30 µm       No region spans a macro row, and the ribs run along them.
region size                     192 sinks, 600 µm   Three levels of eight below a tap, and 48 taps, few
                                                    enough for one level of seven ribs.
least region                    64 sinks            Two levels of eight. A smaller region gets a shallow
                                                    leaf tree and then needs many delay cells.
leaf cells                      sizes 2 and 4       The builder took size 16 for leaves of eight pins.
leaf slew                       0.18 ns slow        Fewer and smaller leaf cells, about 0.13 ns typical.
skew bound of the builder       0.15 ns             Within a tap's tree, beside the taps' balance.
SRAM lead                       one tree cell       The SRAM inputs hold 0.3 to 0.5 ns at the fast corner.
delay cell                      ``sg13g2_buf_1``    A step of about 0.1 ns for the balance.
=============================== =================== ==========================================================

The clock nets below the top level take the default routing rule. A rule
of double spacing, alone or with double width on the trunk, lengthened the
nets of the earlier, builder-made trees by 16 to 31% through detours and
made them later by 0.4 to 1.1 ns in each of five trials (run 16). Before
release 2.1 the tree builder built the whole tree from the pad, with a cell
spacing chosen for each placement from its estimate, which varied from 2.01
to 3.84 ns over 44 spacings (run 18). The targets below hold at the slow
corner unless named.

=============================== ================ ===========================================================
Figure                          Target           Reason
=============================== ================ ===========================================================
insertion delay                 at most 2.0 ns   In scan shift every input is timed against the pin with
                                                 0 ns minimum delay, so each input path carries hold delay
                                                 of about the fast insertion delay, and every 0.1 ns of
                                                 latency that launch and capture do not share costs 10 ps
                                                 of setup and of hold through the 5% derates.
skew, flops and macro pins      at most 0.35 ns  Half the specification's 0.7 ns.
clock-pin slew                  150 ps typical   Sign-off's limit, and below 0.35 ns at the slow corner, as
                                                 the macro budget of section 4 assumes.
=============================== ================ ===========================================================

The insertion delay is sign-off's clock latency, the mean arrival of the
core clock at the registers. ``make clock-top`` reports the arrival at each
segment of the top level and the mean arrival below each tap, and
``make clock-segments`` the latest arrival by segment (pad, clock
multiplexer, tree to the gate, gate, below the gate).

4 Timing budget
===============

The SRAM sets the clock. The slow-corner Liberty (1.08 V, 125 C) of
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` gives a clock-to-output of 7.2 to 7.6
ns over its tables, and that of ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` 7.3 to
7.7 ns. With a flop at the pins (a few fF) and a clock slew below 0.35 ns
both stay below 7.6 ns. Their setup times reach about 1.0 ns. The paths at
the pins are budgeted below at the slow corner, with 5% late derate and 0.3
ns setup uncertainty.

===================== ================================================================== ===========
Path                  Arithmetic                                                         Slack
===================== ================================================================== ===========
macro read data       9.708 - 0.3 - 1.05 x 7.6 clock-to-output - 0.2 flop setup          1.2 ns
macro inputs          9.708 - 0.3 - 1.0 macro setup = 8.4 ns, less derate, launch flop,  about 5 ns
                      address logic and wire (about 3 ns)
link inputs           10.0 - 4.5 input delay - 0.3, for the pad and the wire             5.2 ns
===================== ================================================================== ===========

The 1.2 ns after the macro leaves no room for logic, so the read data of
each macro is captured in flops placed at its pins, and the macro clock
pins must not arrive later than those flops. Inside the core the divider
stage, the forwarding loop and the peak list compare need 2 to 4 ns each,
and each multiply is split over two stages. A scan flop costs about 0.2 ns
on each path.

5 Floorplan
===========

5.1 Core
--------

The core is square and holds the macros in five rows. Each row has a pair of
background macros on the west, unrotated (784.48 x 336.46 µm), and on the
east a grid macro (685.49 x 385.37 µm), or logic in R5. Each macro has all
its pins on one edge, and the rows face each other in pairs across channels
that run the full width of the core. The table lists the rows and channels
from south to north at the chosen core side of 2,400 µm.

==== =================================== =========== ====================== ==================
No.  Row or channel                      Height µm   West                   East
==== =================================== =========== ====================== ==================
1    margin                              10
2    R1, pins up                         385.37      background 0 and 1     height grid A
3    C1                                  206.03      logic                  logic
4    R2, pins down                       385.37      background 2 and 3     count grid A
5    halos                               20
6    R3, pins up                         385.37      background 4 and 5     height grid B
7    C2                                  206.03      logic                  logic
8    R4, pins down                       385.37      background 6 and 7     count grid B
9    halos                               20
10   R5, pins up                         336.46      background 8 and 9     logic, keep-out
11   band T (pins of R5)                 60                                 keep-out
==== =================================== =========== ====================== ==================

Heights are from macro edge to macro edge, with the 10 µm halos inside
them. The outline of release 2.0 is derived from the measured cell area in
section 5.7. The background macros are 48.91 µm lower than the grid macros and sit
against the pin edge of their row, which leaves a strip behind them. The
columns, from west to east, are a 10 µm margin, two background macros with
20 µm between them, the spine, the grid macro and a 10 µm margin.

The core side follows from three conditions.

==================================== =================================================================== ============
Condition                            Arithmetic                                                          Side µm
==================================== =================================================================== ============
rows, with 200 µm channels           10 + 4 x 385.37 + 336.46 + 2 x 20 + 2 x 200 + 60                    2,388
columns, with a 75 µm spine          10 + 2 x 784.48 + 20 + (10 + 75 + 10) + 685.49 + 10                 2,389
52% of the area left for cells       side² = 4.10 + 0.85 / 0.52 mm²                                      2,395
==================================== =================================================================== ============

The area taken by macros, halos and keep-out is
10 x 0.2639 + 4 x 0.2642 + 0.315 (halos) + 0.090 = 4.10 mm², and the placed
cells are an *estimate* of 0.85 mm² with scan flops, clock tree and repair
buffers. The side is rounded up to 2,400 µm, which gives 5.760 mm² and a
utilization of 0.85 / (5.760 - 4.10) = 51%. The spare height goes to C1 and C2
(206 µm each), and the spare width to the spine, which is 85 µm wide
between halos.

The 300 x 300 µm keep-out at the core's north-east corner holds no cells
and no metal below TopMetal1. It lies east of R5 and clear of the halo of
count grid B.

5.2 Placement regions
---------------------

Each unit is placed in the regions listed below. Densities assume 29 µm² a
placed cell (0.85 mm² over 29,400 cells) and must stay near 65% and never
above 70% in the channels and the spine.

====================== ============ =========================================================== ======== =========
Region                 Area mm²     Units                                                       Cells    Density
====================== ============ =========================================================== ======== =========
C1                     0.446        background (R1, R2 ports) 1,500, scatter bank A 1,500,        9,000    59%
                                    peak finder 5,000, point transform 1,000, output pads'
                                    registers (east end)
C2                     0.446        link receiver 2,000 (west end), background 3,000, point      11,300   73%
                                    transform 4,000, scatter bank B 1,500, output port 800
                                    (east end)
spine                  0.137        point transform 3,000                                        3,000    63%
band T                 0.080        background (R5 ports) 1,000                                  1,000    36%
background strips      0.315        memory BIST 4,000, clock and reset 300 (R1, by the south     4,300    40%
                                    pads)
east of R5             0.232        configuration registers 800                                  800      10%
====================== ============ =========================================================== ======== =========

The link pads face the west end of C2. The output port sits at the east
end of C2, between the peak finder and the scatter accumulator that feed
it, and the registers that drive its pads at the east end of C1 by the east
pads (below). The scatter accumulator and peak finder sit at
the east ends of C1 and C2, where the pins of both grid banks open, joined
along the spine. The strips and the area east of R5 take only low-activity
logic, because they are farthest from the channels and, in the north, from
the supply pads. C1 has room for about 1,700 more cells below 70%. C2's planned figure,
73%, is over that bound; the placed channels of run 23 hold cells on 48.7% (C1) and
51.2% (C2) of their area, measured on a trial layout equal to the release. If
``PEAK_COUNT`` grows the peak finder by more than that, part of its list
moves to the region east of R5, with a register stage each way. The placer
is kept out of channel mouths where global routing shows crowding.

Every register and clock gate on the link clock, the registers that
capture a pad among them, is held to a region at the west end of C2,
beside the link clock multiplexer, with the link receiver's spare group.
The region spans the channel's height and is as long as these registers
and gates need at a density of 0.55, 207 µm on release 2.4's netlist, and
other cells stay out of it. In scan shift the link tree hangs below one core tap, so a
link register placed among the core's logic delays every link flop and
widens the skew over registers of section 3.1.

The ten registers that drive the output pads (``out_clk``, ``out_valid``
and ``out_data``) are held to a region of 40 by 60 µm at the east end of
C1, in the middle of the channel's height, beside the east pads, and other
cells stay out of it. The pins then follow the core clock by the clock's
latency, the register and the pad alone, and ``out_clk`` and the data
leave the core side by side. The rows along the channel's edges stay free
for the logic at the grid macros' pins.

5.3 Die and pads
----------------

The pad cells are 80 x 180 µm and the corner cells 180 x 180 µm. An 80 µm
gap between core and pads carries the core supply ring, and 140 µm at the
die edge hold the 70 x 70 µm bond pads and the seal ring. The die side is
therefore 2,400 + 2 x (80 + 180 + 140) = 3,200 µm, an
*estimate* until the outline is fixed at RTL freeze. Each edge has
3,200 - 2 x (140 + 180) = 2,560 µm for pads, and the longest edge needs
22 x 80 = 1,760 µm.

The pads are distributed as follows.

====== ======== ============================= ===================== =======
Edge   Signal   Core supply                   I/O supply            Total
====== ======== ============================= ===================== =======
west   15       2 VDD, 2 VSS                  3                     22
east   10       2 VDD, 2 VSS                  3                     17
south  15       2 VDD, 2 VSS                  3                     22
north  0        none                          3                     3
total  40       12                            12 (6 IOVDD, 6 IOVSS) 64
====== ======== ============================= ===================== =======

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, with a
5 pF board load. The order along an edge is free, and the core supply pads
of the south and east edges are placed nearest the grid banks.

5.4 Outline at RTL freeze
-------------------------

The RTL is frozen at commit ``0019123``, and the outline below is held as
a goal from there on. The specification's limits hold the die area at most
9,843,300 µm², the 3,137.40 µm square die of this table, as a goal. Later RTL changes need a reason from a report, a
review or a failing test. The figures are from run 8 (commit ``d6d79e0``).

=============================== ===================================================
Figure                          Value
=============================== ===================================================
logic cells                     27,055 (synthesis, without pads, macros and ties)
``PEAK_COUNT``                  32
placed cell area                755,012 µm² with scan flops, tree, repair and
                                ECO buffers, fill cells left out
free area                       1,457,410 µm², the rows left by macros, halos
                                and keep-out
core utilization                51.8%
core                            2,351.04 x 2,351.16 µm
die                             3,137.40 x 3,137.40 µm, 9,843,279 µm²
=============================== ===================================================

At 52%, the placed cell area needs 755,012 / 0.52 = 1,451,946 µm² of free
area. The rows in the channels and the spine run the whole height and
width of the core, so the free area grows by about 4 x 2,351 µm² for each
micrometre of channel, and the core side moves in steps of one row
(3.78 µm). Channels of 195 µm give the step nearest 52% (51.8%, where
194 µm would give 52.2% of the smaller free area of 1,445,516 µm²), and a
core side of 2,351.16 µm. The east edge ends on the last whole site,
0.12 µm inside the square. Run 7 tried 194 µm channels and came to
764,262 µm² of cells, 52.9%. The floorplan check holds the final layout to
52% within 0.5 points. Run 10, with bond pads, came to 764,028 µm² of
cells and 52.4% on the same outline.

5.5 Spare cells
---------------

Spare cells let a functional fix after mask cut be made in the metal layers
alone. They are placed in groups after global placement, each group in one
or two rows, and are held at their sites from the legal placement on, so
that the tree, the repairs and the ECO rounds place around them. One group
holds the cells below.

======================= ====== ==========================================================
Cell                    Count  Use
======================= ====== ==========================================================
``sg13g2_sdfrbpq_1``    2      a flop with reset, for a state bit or a counter stage
``sg13g2_nand2_1``      2      any gate, with the inverters
``sg13g2_nor2_1``       2      any gate, with the inverters
``sg13g2_inv_1``        2      polarity
``sg13g2_and2_1``       2      a qualifier, such as a mode pin on an output
``sg13g2_mux2_1``       1      a select or a hold
``sg13g2_a21oi_1``      1      an AND-OR term of a next-state function
``sg13g2_xor2_1``       1      a compare or an incrementer bit
``sg13g2_buf_2``        1      a short wire
``sg13g2_buf_4``        1      a long or heavily loaded wire
``sg13g2_tielo``        4      the inputs of the group, eight to a tie cell
======================= ====== ==========================================================

The two known candidate changes size the group. Counting the packet that a
link reset loses (interface description, section 6.1) needs a flop in the
link receiver and a few gates to hold it until the core counts it. Holding
``scan_out`` low outside scan mode needs an AND gate with ``scan_mode`` in
front of each of the four scan output pads. Both fit in one group, or in
two where the change spreads, and the mix leaves room for the usual late
fixes of a state machine or a counter. Release 1.2 makes both changes, on
18 spares in six groups (section 5.6).

Every input of a spare is tied low, and its output is left open. A spare
flop is therefore held in reset with its scan enable and scan input low. It
takes no place in a scan chain, so the chains, their lengths and the test
patterns do not change. Spare flops hang on the clock tree like any other
register: a flop taken into a change then has a balanced, timed clock
without new clock wiring, and only its data, reset and output are wired in
metal. The clock pins cost about 2% of the tree's sinks. The flops of the
group at the link receiver are clocked in the link domain, behind the link
clock multiplexer, and all others by ``core_clk``.

Groups are placed so that every logic cell lies within 300 µm, counted
along x and y, of a group. A spare 300 µm from the change adds about 50 fF
of Metal2 to Metal4 to each wire of the change, which an
``sg13g2_nand2_1`` drives in 0.31 ns at the slow corner (its table at
65 fF). A change of two gates in series through one group thus costs about
0.6 ns more than the same gates placed at their loads, which the control
and counter paths where late fixes fall can take. The placement step puts
one group at the centre of the link receiver and one beside each scan
output pad, covers the rest of the logic with groups at the places that
cover the most logic not yet covered, and drops any group that other
groups make redundant. On the netlist of RTL freeze this gives 52 groups,
988 cells and 14,530 µm² (run 16), and on release 2.0's placement 50
groups, 950 cells and 13,971 µm² (run 18), in every channel, the spine, the
north band, the strips behind the background rows, east of R5 and beside
the SRAM pins.

5.6 Metal-only patch
--------------------

Release 1.2 is release 1.1's layout with a patch on its spare cells. Its
commit (``ef084e4``) keeps the flow described here, and release 2.0 is laid
out anew (section 5.7). The
base is rebuilt from release 1.1's synthesized netlist, which is committed
in compressed form with its SHA-256 and that of release 1.1's final DEF and
GDS. The flow's own stages, unchanged since release 1.1, then give the same
layout byte for byte, and the build stops if the DEF or the GDS differs.
The netlist is committed, rather than synthesized from the history, because
a clean checkout builds from its own files, and because main's RTL is that
of release 1.2. Synthesis of the release 1.1 commit gives the same netlist
again (``make base-netlist-check``).

The patch is a list of instance, pin and net, read by one stage on the
routed base. Each pin leaves its net and joins the one named, new nets are
made, and only the nets whose pins changed are routed again, on Metal1 to
Metal4, with every other wire fixed. The stage stops if any other wire,
cell or place differs afterwards. The GDS keeps the base's fill and takes
out the tiles that the new wires block, so a layer that no wire of the
patch reaches keeps every shape.

The patch gates each scan chain on its way to the pad after its last
functional load. Three of the chains reach their pads through buffers on
Metal5 and the top metals, and the gate goes in front of the first net that
lies on Metal4 and below, where one exists. Chains 2 and 3 have none, so the
patch takes away three Metal5 segments with their Via4s and leaves TopVia1,
TopMetal1, TopVia2 and TopMetal2 as they were.

5.7 Outline of release 2.0
--------------------------

Release 2.0 is laid out anew from release 1.2's RTL on an outline that the
measured cell area gives, because the outline frozen at RTL freeze left the
final layouts of releases 1.0 to 1.2 below the utilization window (51.08%
in release 1.2). The macros, their 10 µm halos, the keep-out, the two
macro columns and release 1.2's spine of 86.59 µm keep their sizes, so the
core width stays 2,351.04 µm and the free area changes only with the
core's height. ``flow/outline.py`` derives the height and writes the
channel heights to ``flow/outline.tcl``, which the floorplan reads and CI
derives again (``make outline-check``).

The final cell area counts the spare cells and leaves the fill cells out,
as the floorplan check does. It is predicted from the placed area A_p and
the growth G from placement to the final layout (tree, repair, hold cells
and both ECO rounds) measured on the last outline laid out, and the free
area F from the rows that the macros, halos and keep-out leave, computed
as the floorplan cuts them:

    A_final = G x A_p,  F(k) = 1,457,410 µm² - k x 3.78 µm x 2,351.04 µm,

where k is the number of rows taken out of the core's height and 1,457,410
µm² is release 1.2's free area, which the model reproduces. The outline is
the k that brings A_final / F(k) nearest 52.0%. The table lists the three
outlines of run 18.

======= =========== ========================== ================== ==============
Outline C1 height   Growth G, from             Predicted          Final layout
======= =========== ========================== ================== ==============
A       183.66 µm   1.0762, runs 16 and 17     52.05%             53.12%
B       195.00 µm   1.0983, outline A          52.15%             51.66%
C       191.22 µm   1.0857, outline B          51.98%             51.96%
======= =========== ========================== ================== ==============

Release 2.0 takes outline C, one row less than release 1.2: a core of
2,351.04 x 2,347.38 µm with 1,448,523 µm² of free rows, and a square die
of 3,137.28 µm (9,842,526 µm², against the goal of at most 9,843,300
µm²), set by the core's width. The growth follows the tree, since a later
tree needs more hold cells at the inputs and the SRAM pins, so each
outline was laid out with its own tree spacing (section 3.7).

The row comes out of channel C1, which now is 191.22 µm high against
195.00 µm for C2. Run 17's global routing left 83 overflowing GCells in C1,
148 in C2, 13 in band T and 1,757 in the spine. Both channels take the
pins of two macro rows that face each other, and the same vertical straps
with their via stacks down to Metal1, so the straps do not tell them
apart. Band T carries only the pins of R5, but it is the narrowest band,
lies under the north straps and is farthest from the pads, and the spine
holds nearly all the overflow. C1 has the most routing room, and the
regions of section 5.2 stay below 70% in it. The pads keep their edges and
order, and are placed again from the new channel centres on the 3,137.28 µm
edge.

5.8 Antenna diodes
------------------

The router's antenna check reads every net of the routed layout, but the
SRAMs and the pad cells only as abstracts, and it holds each gate to the
limit of 200 itself. Release 2.5 passed it and the sign-off command's
antenna check, yet a measure of its GDS that counts the metal and gates
inside the macros was reported to read the input of buffer
``load_slew10348`` at 237 against 200 on TopMetal1, where the router's
check reads 182 (0.91 of the limit): the net reaches the buffer through
two TopMetal2 jumpers, and the TopMetal1 pieces left between them and the
buffer, 1.64 µm wide, weigh heavily on a size-1 input of 0.18 µm² of gate.
On release 2.5's layout the router's check reads 450 gates above 0.70 of
their limit, most of them just under it, since detailed routing repairs a
net only until it passes. Two rules, applied in each routed ECO round
(``flow/antenna_diodes.tcl``), give such gates a diode:

- **Block pins.** Every input of an SRAM or a pad cell has a diode within
  50 µm, or a standard-cell driver as near, whose diffusion serves as a
  diode and holds the net to a short route. Every standard-cell load of a
  pad cell has a diode within 50 µm, since the pad's driver joins the net
  only through the pad's own metal. An SRAM pin stands behind a 10 µm
  halo, and a route of 50 µm on Metal2 or Metal3 adds about 50 to the
  ratio of its 0.2 µm² of gate, 0.25 of the limit, to the SRAM's own
  wire of at most 0.41 (the abstract's largest ANTENNAMAXAREACAR, 82.4).
  The pad pins stand some 75 µm outside the core, so for them the 50 µm
  count from the nearest row.
- **Ratios.** After each detailed route, every gate past 0.70 of its
  limit in the router's check gets a diode beside it, and an SRAM pin a
  buffer beside it, whose driver holds the short net to the pin. The
  check already counts an SRAM pin's own wire, from the abstract's
  ANTENNAPARTIALMETALAREA. A signal net whose gate stays past 0.70 with a
  diode beside it is routed anew, since the router then joined the diode
  too high (one scan input at 0.96 beside four diodes was reached by a
  900 µm detour on Metal1 and Metal2). Three rounds at most. The
  reported gate reads 1.30 times its figure in the router's check, and a
  gate held to 0.70 stays below the limit at that factor (0.91).

The ECO rounds come after the clock tree was balanced, so a diode on a
clock net adds load that the balance did not see, and a new route
changes a balanced wire. A clock net whose gate passes 0.70 of its limit
is therefore first cured with metal bridges, which the router's antenna
repair puts in while every other net is held, and which add no load; only
a clock gate that the bridges leave past the share gets a diode, and no
clock net is routed anew. ``make eco-skew-check`` holds the final layout's
skew of each clock, in every mode at both corners, to that of the routed
layout before the ECO rounds (section 8.3).

The block rule runs after the round's buffers, so an SRAM input that has
a pin buffer beside it needs no diode. ``make diode-check`` holds the final
layout to both rules (section 8.3). Run record 24 compares the rules that
were tried on release 2.5's routed layout.

6 Power
=======

6.1 Power virus
---------------

IR drop is judged on the power-virus run. In it every pixel is foreground,
consecutive points fall on different cells, and the finished bank is scanned
and cleared while the other accumulates, so all four grid macros read and
write each cycle. The typical Liberty of
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` gives 48.3 pJ a read and 58.9 pJ a
write, so each grid macro draws 107.2 pJ a cycle, 11.0 mW at 103 MHz, and
the four draw 429 pJ a cycle or 44 mW. The active background macro adds
(91.8 + 110.9) / 8 x 103 MHz = 2.6 mW, from the typical Liberty of
``RM_IHPSG13_1P_1024x64_c2_bm_bist``. The measured figures of the windows
on run 10 are listed below.

========================== ============ ===============================================
Window                     Power        Source
========================== ============ ===============================================
virus                      58.5 mW      run 10, sign-off
virus                      51.3 mW      run 10, own power maps
sustained workload         28.6 mW      run 10, own power maps
memory BIST                37.8 mW      run 10, own power maps
========================== ============ ===============================================

Sign-off's 58.5 mW is 48.8 mA at 1.2 V, or 8.1 mA for each of the six VDD
pads. The SRAMs draw 26.9 mW of the virus window, less than the 44 mW above,
because only the bank being filled reads and writes in every cycle (10.0 mW
for each of its two macros), while the bank being scanned draws 5.6 and
1.2 mW. Both figures of the virus come from zero-delay activity without
glitches. The 7.2 mW between them is the internal power of the scan flops,
which the power engines of sign-off and of the router weight differently
(Power and IR drop, section 5).

The scan and clear of a bank take only 4% of a frame, and the banks swap
each frame, so an average over frames hides the grid current. The power
window of sign-off is one scan-and-clear interval of a normal frame with a
point in each cycle, and the virus run prints its start and end.

6.2 Grid
--------

The grid uses the layers below.

============ =========== ====================================================================
Layer        Direction   Use
============ =========== ====================================================================
TopMetal2    horizontal  ring (north and south sides), straps across the core
TopMetal1    vertical    ring (west and east sides), straps across the core
Metal5       horizontal  straps over each macro, down to its Metal4 VDD, VDDARRAY and VSS
Metal1       horizontal  standard cell rails
============ =========== ====================================================================

Supply enters only from the west, south and east pads. The straps are denser
over the grid banks and toward the north, and the channels carry extra
straps. TopMetal2 lines wider than 5 µm keep 5 µm apart wherever they run
side by side for more than 50 µm, in the ring too. The grid banks, the hot
spot at about half the virus power, stand in the east column next to the
east supply pads, and the north band, farthest from a pad, holds only
low-activity logic and background row R5.

6.3 IR budget
-------------

The limit is 2% at 1.25 times the virus power. Static drop scales with
current, so sign-off checks 2% / 1.25 = 1.6% of the supply at the virus
power itself, which is 19.2 mV on the 1.2 V typical rail, on VDD and on VSS
each. The grid is sized from the virus estimate and checked after each
placement with the router's IR analysis. BIST activity is checked against
the same 1.6%.

7 Memory BIST
=============

The BIST runs March C- through the BIST port of each macro at 103 MHz. A
March C- pass over 1,024 words is 10 x 1,024 operations, and five groups
take 5 x 10,240 = 51,200 cycles, about 0.5 ms. The groups are listed in the
interface description, section 6.2.

Groups are sized by energy and not by port count. The first element of March
C- only writes, so all memories of a group write in each cycle, at 110.9 pJ
for a background macro. Four background macros would draw 443.6 pJ a cycle,
above the 429 pJ of the power virus, so a group holds at most three, and the
two macros of R5, farthest from the pads, are never together. The four grid
macros write 4 x 58.9 = 236 pJ through port A and form one group.

Each macro's ``BIST_EN`` comes from a ``core_clk`` flop and changes only
while ``MEN`` and ``BIST_MEN`` are low in the cycles before and after.
``CLK`` and ``BIST_CLK`` of a port are one net, because the Liberty times
the read data from ``CLK`` only.

8 Test and verification
=======================

8.1 Testbench runs
------------------

The testbench is self-checking against the reference model and is written
from the interface description. Its runs are listed below.

========================== ========================================================================
Run                        Checks
========================== ========================================================================
``+test=workload``         sustained full-window traffic, prints ``FIGURE pixels_per_us``
``+test=virus``            power virus, prints its power and the sign-off power window
``+test=bist``             BIST passing, entered in mid-traffic and left into live traffic
``+test=forwarding``       hits on one cell and one word at distances 1 to 4
``+test=peaks``            peak rule, ordering, threshold with its bank, row 63, settings switch
``+test=resets``           each reset alone and together at minimum length, mid-traffic, in each
                           cycle of a FIFO transfer, from random flop and SRAM state
``+test=window``           window changes, relearning, a learning frame cut by reset, 64 x 64
``+test=frame_gap``        minimum frame gap, frames cut short, overrun
``+test=ray``              worst-case ray at the last pixel with rounded steps
``+test=errors``           each packet error and counter, saturation at 255
``+test=link_cut``         a line 0 header cut by a link reset on each of the last six link edges,
                           counted or parsed by its N
``+test=link_reset``       link resets with a header on each of the last five link edges, with an
                           idle link, in two close pulses, at a count of 255, behind a held line 0
                           header, with packets in flight and after a burst dropped by a core reset
``+test=random +seed=1``   random traffic and settings against the model
========================== ========================================================================

The sign-off command's bench check takes twelve runs at most, so it takes
every run above except ``+test=link_cut``, which only ``make bench`` and
``make bench-verilator`` run.

RTL assertions in the scatter accumulator check that no point is written to
the bank the peak finder owns, and those in the peak finder check that the
bank reads all zero after its pass. The testbench model of the grid macro
returns a corrupted word (unknown in four-state simulation) when a read and
a write of one word share an edge.

8.2 Figures
-----------

``pixels_per_us`` is the number of pixels accepted, taken from the reports,
divided by the time of the pixel words alone (first to last pixel word of
each line, headers and idle cycles left out), with ``link_clk`` at exactly
10.000 ns. A correct design reads 100.0 and one lost pixel a line reads
99.7. The goal is at least 99.9. Both runs report their power, and sign-off
judges IR drop on the virus.

8.3 Project checks
------------------

The project's own scripts cover what sign-off does not measure.

=============================== ===================================================================
Check                           Pass condition
=============================== ===================================================================
scan shift simulation           a pattern passes through each of the four chains on the final
                                netlist, every chain of the same length within one flop
four-state check after reset    no control output, and no ``out_data`` bit, is unknown after reset
BIST on the final netlist       the testbench's BIST run passes in 51,240 cycles, as on the RTL
clock skew                      section 3.1, in ``func``, ``shift`` and ``bist`` at both corners
floorplan (CI, placement)       utilization at most 52%, regions at most 70%, keep-out empty, pin
                                sides, macro orientation, ``CLK`` and ``BIST_CLK`` on one net,
                                chains, routing layers
floorplan (final layout)        utilization 52% within 0.5 points, and the placement checks but
                                the macro clock nets, which the tree splits
keep-out (final GDS)            no shape below TopMetal1 inside the keep-out, fill included
TopMetal2 spacing               the rule of section 6.2, in straps and ring
antenna diodes (final layout)   both rules of section 5.8: no SRAM or pad input without a diode or
                                driver within 50 µm, no pad load without a diode, no gate past 0.70
                                of its limit in the router's check
skew after the ECO rounds       every clock's skew over flops and macro clock pins, in every mode
                                at both corners, at most that of the routed layout before the ECO
                                rounds (section 5.8)
IR maps                         virus, workload and BIST within section 6.3, and the virus
                                drawing more power than the workload
=============================== ===================================================================

The SDC sets no slew limit on clock paths, so clock-pin slew is judged by
the kit's Liberty limits in sign-off's electrical check alone.

9 Figures to be replaced
========================

The figures below are planned and are replaced by the run that measures
them.

=========================== ================= ============================================================
Figure                      Planned           Replaced by
=========================== ================= ============================================================
logic cells                 29,400 at 16      first synthesis: 27,055 at 32
``PEAK_COUNT``              16                first synthesis: 32
placed cell area            0.85 mm²          run 8: 0.755 mm² (section 5.4)
core and die side           2,400 / 3,200 µm  RTL freeze: 2,351.16 / 3,137.40 µm
virus power                 90 mW             run 10: 58.5 mW in sign-off, 51.3 mW in the own power maps
workload and BIST power     not planned       run 10, own power maps: 28.6 mW and 37.8 mW (section 6.1)
region densities            section 5.2       first placement
=========================== ================= ============================================================
