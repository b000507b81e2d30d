.. ============================================================================
.. interface.rst    ports, packets, registers and reports
.. ============================================================================

==========================================
Occupancy processor: interface description
==========================================

The occupancy processor receives disparity lines and configuration packets
on a 12-bit link, learns a background disparity for each pixel, projects each
foreground pixel onto a 64 x 64 floor grid and sends one report per frame on
an 8-bit output port. This document specifies everything that is seen at the
pins, fully enough to build a model and a testbench from it.

1 Pins
======

1.1 Signal pins
---------------

The chip has 40 signal pins. Every input is sampled through an
``sg13g2_IOPadIn`` and every output drives an ``sg13g2_IOPadOut16mA``.

============== ===== ==== ===== ==================================================
Pin            Dir   Bits Edge  Function
============== ===== ==== ===== ==================================================
``link_clk``   in    1    W     forwarded link clock, 100 MHz
``link_rst_n`` in    1    W     link reset, active low
``link_valid`` in    1    W     high for every word of a packet
``link_data``  in    12   W     packet words, sampled on the rising ``link_clk``
``out_clk``    out   1    E     forwarded output clock, ``core_clk`` / 4
``out_valid``  out   1    E     high for every byte of a report
``out_data``   out   8    E     report bytes
``core_clk``   in    1    S     core clock, 103 MHz; 25 MHz scan clock in shift
``core_rst_n`` in    1    S     chip reset, active low
``scan_mode``  in    1    S     test mode
``scan_en``    in    1    S     scan shift enable
``scan_in``    in    4    S     scan chain inputs
``scan_out``   out   4    S     scan chain outputs in scan mode, low in func and bist
``bist_en``    in    1    S     run the memory BIST while high
``bist_done``  out   1    S     BIST finished
``bist_fail``  out   1    S     BIST found a fault, sticky
============== ===== ==== ===== ==================================================

The remaining 24 pads are six core VDD, six core VSS, six IOVDD and six IOVSS.

1.2 Operating modes
-------------------

The mode is set by three pins and must be static while ``core_clk`` runs.

=========== ============= =========== =========== ======================================
Mode        ``scan_mode`` ``scan_en`` ``bist_en`` Use
=========== ============= =========== =========== ======================================
``func``    0             0           0           normal operation
``shift``   1             1           0           scan shift, all flops on ``core_clk``
capture     1             0           0           scan capture, all flops on ``core_clk``
``bist``    0             0           1           memory self-test
=========== ============= =========== =========== ======================================

The four ``scan_out`` pins carry the last flop of each scan chain only
while ``scan_mode`` is high, in shift and capture. In ``func`` and ``bist``
they are held low, whatever the chains' last flops hold. Release 1.1 drove
them from the chains in every mode.

2 Link
======

2.1 Words and packets
---------------------

``link_data`` and ``link_valid`` are sampled on the rising edge of
``link_clk``. A packet is one burst of cycles with ``link_valid`` high. At least
one cycle with ``link_valid`` low separates two packets. The first word of a
packet is its header.

========== ======= ====================================================
Header bit Name    Meaning
========== ======= ====================================================
[11:8]     type    1 line packet, 2 register write, others unknown
[7:0]      field   line number (type 1) or register address (type 2)
========== ======= ====================================================

A line packet carries the header and then the pixels of one line, left to
right. Each pixel word is an unsigned disparity with four fraction bits
(integer part ``[11:4]``). The value 0 means that the matcher found no match.

A register write carries the header and exactly two data words, the low 12
bits of the value first and the high 12 bits second. It writes the 24-bit
value to the register at the header's address (section 3).

2.2 Packet errors
-----------------

Errors are counted, and the link is never stalled. Each counter is 8 bits
wide and saturates at 255. It counts from the end of one frame to the end of
the next, and is reported with the frame that ends.

================== ================================================================================
Counter            Counts
================== ================================================================================
``length_errors``  line packets whose pixel count differs from ``WIDTH``; line numbers at or above ``HEIGHT``; line numbers out of order (section 2.3)
``packet_errors``  unknown packet types, register writes with other than two data words, unknown register addresses, bad register values, packets cut by a reset
``fifo_overflows`` words lost because the link FIFO was full
================== ================================================================================

Pixels beyond ``WIDTH`` are dropped. A short line is processed as far as it
goes. A register write with a wrong length or a bad value changes nothing.

2.3 Frames
----------

A frame is the sequence of line packets that starts with line 0. Line numbers
must increase within a frame, and may skip. A frame ends when one of these
happens:

- line ``HEIGHT - 1`` has ended;
- a line header arrives whose number is not greater than the last line's
  number. That line is counted in ``length_errors``. If its number is 0 it
  starts the next frame, else it is dropped with the lines that follow it until
  the next line 0;
- ``link_rst_n`` is asserted. The frame ends at once.

A line at or above ``HEIGHT`` is dropped, and the frame goes on as if it had
not arrived. Line packets that arrive outside a frame (after a frame has ended
and before the next line 0) are dropped and counted in ``length_errors``. The
length error of a header that ends a frame is reported with the frame that it
ends, and a line 0 header that restarts a frame counts one length error there.
The length error of the line 0 itself, a header alone included, is reported
with the frame that it opens.

A line 0 header is held in the receiver until 32 core cycles have passed since
the previous frame start, so two frame starts are at least 32 core cycles
apart. Frames that restart faster than that, which only a faulty matcher
sends, can fill the link FIFO, and the lost words are counted in
``fifo_overflows``. A loss counts in the frame that is open when the parser
learns of it, up to five core cycles after the word was lost, so the words
lost behind a held header are reported with the frame that the header ends,
and those of its last few cycles with the frame that it opens. A frame is
complete when every line from 0 to ``HEIGHT - 1`` arrived in it with exactly
``WIDTH`` pixels, and incomplete otherwise.

The receiver takes no word after ``core_rst_n`` or ``link_rst_n`` until it has
seen ``link_valid`` low for one ``link_clk`` cycle, counted from the third
rising ``link_clk`` edge after the reset pin rises, so a burst in progress at
the end of a reset is never parsed as a packet. That edge is the first on
which the receiver samples the link. After a BIST the same rule holds from
the edge given in section 6.2. A ``link_clk`` edge that nearly coincides with
the rise of the pin can count either way. Such a burst is counted once in
``packet_errors`` when ``link_valid`` is high on the first edge, also where
``link_rst_n`` falls again right after that edge. A burst that ends before the
first edge is not seen and is not counted.

2.4 Throughput
--------------

The core accepts one word per ``link_clk`` cycle without limit on the burst
length. The link FIFO holds 16 words and is read at up to one word per
``core_clk`` cycle, so it never overflows while ``core_clk`` runs at least 1%
faster than ``link_clk``.

3 Configuration registers
=========================

3.1 Register map
----------------

All registers are written by link packets and are reset by ``core_rst_n`` and
by leaving BIST. A write goes to a shadow copy. The shadow copy becomes the
active setting at the start of the next frame (its line 0 header), and every
stage of the pipeline uses the settings of the frame that a pixel belongs to,
however long the pipeline still holds the previous frame. Signed fields are two's
complement. Unused high bits of the 24-bit value are ignored.

======= ========================= ====== ====== ==========================================================
Address Name                      Bits   Reset  Meaning
======= ========================= ====== ====== ==========================================================
0x00    ``WIDTH``                 [8:0]  320    pixels a line, a multiple of 8 from 64 to 320
0x01    ``HEIGHT``                [7:0]  240    lines a frame, 64 to 240
0x02    ``FG_THRESHOLD``          [7:0]  4      foreground threshold in integer disparity
0x03    ``UPDATE_PERIOD``         [7:0]  8      frames between background steps; 0 stops updates
0x04    ``DEPTH_K``               [23:0] 0      depth constant K
0x05    ``RAY_X0``                [15:0] 0      ray x at pixel (0, 0), signed
0x06    ``RAY_Y0``                [15:0] 0      ray y at pixel (0, 0), signed
0x07    ``RAY_Z0``                [15:0] 0      ray z at pixel (0, 0), signed
0x08    ``RAY_X_PIXEL_STEP``      [23:0] 0      ray x step a pixel, signed, 2^-12 ray units
0x09    ``RAY_Y_PIXEL_STEP``      [23:0] 0      ray y step a pixel, signed, 2^-12 ray units
0x0A    ``RAY_Z_PIXEL_STEP``      [23:0] 0      ray z step a pixel, signed, 2^-12 ray units
0x0B    ``RAY_X_LINE_STEP``       [23:0] 0      ray x step a line, signed, 2^-12 ray units
0x0C    ``RAY_Y_LINE_STEP``       [23:0] 0      ray y step a line, signed, 2^-12 ray units
0x0D    ``RAY_Z_LINE_STEP``       [23:0] 0      ray z step a line, signed, 2^-12 ray units
0x0E    ``GRID_OFFSET``           [15:0] 0      x offset [7:0] and y offset [15:8], signed cells
0x0F    ``CAMERA_HEIGHT``         [15:0] 0      camera height in height units
0x10    ``MIN_HEIGHT``            [7:0]  0      lowest height that counts as a point
0x11    ``PEAK_THRESHOLD``        [7:0]  1      lowest point count of a peak
======= ========================= ====== ====== ==========================================================

A write to ``WIDTH`` whose value is not a multiple of 8 or lies outside 64 to
320, or to ``HEIGHT`` outside 64 to 240, is a bad value. A write to an address
above 0x11 is an unknown address. A write to ``PEAK_THRESHOLD`` of 0 is taken
as 1.

3.2 Learning frames
-------------------

The background is learned in a learning frame, which produces no points and
whose report carries no peaks. Learning is requested by ``core_rst_n``, by
leaving BIST, and by a frame whose ``WIDTH`` or ``HEIGHT`` differs from the
previous frame's, which is itself a learning frame. While learning is
requested, each frame is a learning frame. The request is withdrawn at the
end of a learning frame that was complete (section 2.3), so every pixel has
been learned before it is compared.

4 Processing
============

4.1 Background and foreground
-----------------------------

Each pixel (x, y) has an 8-bit background B. D is the pixel's integer
disparity (word bits [11:4]) and the pixel is valid when the word is not 0.

- In a learning frame, B becomes D for every pixel that arrives, valid or not.
- In other frames, a valid pixel is foreground when D > B + ``FG_THRESHOLD``
  (computed without overflow).
- Frames are numbered by a 16-bit counter that counts every frame, learning
  frames too, from 0 after reset. In a normal frame whose number is a multiple of
  ``UPDATE_PERIOD``, B then moves one step toward D for every valid pixel
  (B + 1 when D > B, B - 1 when D < B).

Pixels that do not arrive leave B unchanged.

4.2 Projection
--------------

Each foreground pixel is projected in fixed point. All shifts are arithmetic
and round toward minus infinity.

1. Depth Z = min(65535, floor(``DEPTH_K`` / word)), where word is the 12-bit
   pixel word.
2. Ray component r (x, y and z) at pixel (px, line) is bits [27:12] of the
   28-bit sum r0 x 2^12 + line x ``LINE_STEP`` + px x ``PIXEL_STEP``, modulo 2^28,
   read as a signed 16-bit value.
3. X = (Z x rx) >> 16, Y = (Z x ry) >> 16, H = ``CAMERA_HEIGHT`` - ((Z x rz) >> 16),
   each a signed integer of 34 bits or more.
4. Cell column cx = X + the x offset and row cy = Y + the y offset.
5. The point is dropped when cx or cy lies outside 0 to 63, or H < ``MIN_HEIGHT``.
   Otherwise it is a point of cell (cx, cy) with height min(H, 255).

4.3 Grid accumulation
---------------------

Each cell holds a point count, which saturates at 255, and the maximum height
of its points. Both are 0 at the start of every frame. Points of one frame
update the grid in arrival order, and the result does not depend on how close
together points on one cell or one word arrive.

4.4 Peaks
---------

After the frame ends, its grid is scanned for peaks. Cells outside the grid
count as count 0. A cell (x, y) is a peak when its count is at least
``PEAK_THRESHOLD``, is greater than each of its neighbours (x-1, y-1), (x, y-1),
(x+1, y-1) and (x-1, y), and is not less than each of (x+1, y), (x-1, y+1),
(x, y+1) and (x+1, y+1). The report lists the ``PEAK_COUNT`` strongest peaks,
ordered by count, then height, both descending, then by raster index y x 64 + x
ascending. ``PEAK_COUNT`` is 16 unless the README gives another build value.

The peak threshold is that of the frame that made the grid.

4.5 Frame timing and overrun
----------------------------

The grid of a finished frame is scanned and cleared in about 3,100 core cycles,
while the next frame accumulates into the other grid. A learning frame also
clears both grids, after the scan of the previous frame has finished, in
1,024 cycles. With the smallest window (64 x 64) a frame lasts longer than
both together.

A frame that ends while a scan or a full clear is pending or running, its own
learning clear included, is an overrun. Its report has the overrun bit set,
the points that its grid took and no peaks, and, unless it is a learning or
points-lost frame, both grids get a full clear after the current scan. A
normal frame that starts while a full clear is pending or running reports the
points lost bit and 0 points and is not scanned. A learning frame is not
scanned, and its report follows its end. A normal frame that receives no
points is scanned as usual.

The scan of a grid starts once the previous frame's peak list has been
sent. Up to four reports, the one being sent included, wait for the output
port. A frame that ends while four reports wait gets no report, which shows
as a gap in the frame numbers, and its grid is treated as an overrun. With
windows of at least 64 x 64 this never happens.

5 Reports
=========

5.1 Output timing
-----------------

``out_clk`` is ``core_clk`` divided by four, high for two core cycles and low for
two. ``out_data`` and ``out_valid`` change only on the ``core_clk`` edge one cycle
after a rising edge of ``out_clk``, so they are stable for three core cycles
around the next rising edge, which the receiver uses. ``out_valid`` is high for
every byte of a report and low for at least one ``out_clk`` cycle between
reports. ``out_data`` is 0 while ``out_valid`` is low, and after reset.

5.2 Report format
-----------------

A report is sent for every frame, learning frames and overruns included, in
frame order. It starts with a 13-byte header. Multi-byte values go least
significant byte first.

===== ================== ============================================================
Byte  Name               Content
===== ================== ============================================================
0-1   frame              frame number (section 4.1)
2     status             [0] learning, [1] incomplete, [2] overrun, [3] points lost
3-5   pixels             pixels accepted in the frame (at most ``WIDTH`` a line)
6-8   points             points accumulated into the grid
9     length_errors      since the previous frame ended (section 2.2)
10    packet_errors      since the previous frame ended
11    fifo_overflows     since the previous frame ended
12    peaks              number of peak records that follow, 0 to ``PEAK_COUNT``
===== ================== ============================================================

Each peak record is four bytes: cx, cy, count and height. A learning frame
and an overrun report 0 peaks.

The report of a frame starts after its scan ends. A report that is ready while
the previous one is still being sent waits for it.

6 Resets
========

6.1 Reset pins
--------------

Both reset pins are asserted asynchronously and released synchronously inside
the chip. The minimum lengths below hold with both clocks running.

============== ========================= ===========================================================
Reset          Minimum low time          Effect
============== ========================= ===========================================================
``core_rst_n`` 8 ``link_clk`` cycles      every flop of both domains; registers to their reset values; learning requested
``link_rst_n`` 8 ``link_clk`` cycles      the link domain; the core drops the packet in flight and empties the FIFO
============== ========================= ===========================================================

After ``core_rst_n`` or ``link_rst_n`` rises the matcher must leave
``link_valid`` low for three ``link_clk`` cycles (after a BIST, see section
6.2). A ``link_rst_n`` pulse ends the current frame as incomplete and counts
the packet in flight, if any, once in ``packet_errors``. It changes no
register, background or grid. Pixels of a cut line that were already accepted
stay processed, as for a short line. A cut line is counted in
``packet_errors`` only. Words that the link FIFO lost before the fall are
still counted in ``fifo_overflows``, with the frame that the reset ends or,
where they reach the parser later, with the next frame that ends. No word is
accepted while the link or the core is in reset. The first word after a reset
may arrive in the first cycle after the rule of section 2.3 allows it.

A word crosses the link FIFO before the packet parser sees it, and the words
still on their way when ``link_rst_n`` falls are discarded. The rising edges of
``link_clk`` are numbered back from the fall of ``link_rst_n``, edge 1 being the
last one before it. For a word sampled on edge n, N is the number of rising
edges of ``core_clk`` after ``link_clk`` edge n - 2 and no later than the fall.
N is 0 for a word sampled on edge 1 or 2. The table gives what the reset does
to a packet, by the N of its header.

============== ================ =====================================================
N of header    Header on edge   Packet
============== ================ =====================================================
0 or 1         1 to 4           discarded, and counted once in ``packet_errors``
2              3 to 5           counted once in ``packet_errors``, otherwise ignored
3 or more      4 or higher      parsed, and counted once in ``packet_errors`` if cut
============== ================ =====================================================

A discarded packet writes no register, delivers no pixel and starts no
frame. A header with N of 2 has no effect beyond the count, so a line 0
header starts no frame, and a line packet of one word is counted in
``packet_errors`` instead of ``length_errors``. From N of 3 the header is
parsed, and each later word of the packet is parsed when its own N is 3 or
more. The packet in flight is the one whose header was parsed and whose
last word was not, even where it ended at the pins before the fall.

A reset counts at most one packet in ``packet_errors``, and never one that
``packet_errors`` counts already:

- With a packet in flight, the reset counts it once, unless its header had
  already counted it (an unknown type). A line packet that its header
  counted in ``length_errors`` is counted here too. Where a FIFO overflow
  has lost the last word of the packet in flight, a header waiting behind
  it counts the one packet, even with the packet in flight counted already.
- With no packet in flight, the reset counts one packet if it discards any
  word that the parser has not taken: a word of a packet in the capture
  stages (sampled on edge 1 or 2), the word written into the link FIFO on edge 1 (sampled on
  edge 3), a word waiting in the FIFO or at the parser's head, or a burst in
  progress at the end of an earlier reset that section 2.3 counts and whose
  marker the parser has not taken.

So every packet that a reset loses is counted where it is the only one, as
in normal operation, where the shortest packet takes two ``link_clk``
cycles with the gap. Where the reset discards a second packet, behind the
packet in flight or behind another discarded packet, one packet is counted
for both. Release 1.1 of the chip counted no packet whose header had N of
0 or 1, and none that waited behind a stalled header when the packet in
flight was not cut.

The count is reported with the frame that the reset ends. Where no frame is
open the reset ends none, and the count is reported with the next frame that
ends. A line 0 header with N of 3 or more has started its frame, which the
reset then ends, so the report of that frame carries the count, the
incomplete bit and the pixels already parsed. With a lower N the reset ends
the frame that was open before the header, if any.

The table holds while no earlier word waits in the link FIFO, as in normal
operation. Each word that still waits ahead of the header, as behind a held
line 0 header (section 2.3), raises both limits on N by one. A ``core_clk``
edge that nearly coincides with ``link_clk`` edge n - 2 or with the fall can
count either way, because the synchronizers resolve either way and the clock
and reset paths inside the chip differ in delay.

6.2 Memory BIST
---------------

``bist_en`` changes only while ``core_clk`` is stopped (section 1.2), so the
edges below are counted from the restart of the clock. From the third rising
``core_clk`` edge after ``bist_en`` rises, every unit but the BIST is held in
reset and the link takes no word. The BIST runs March C- on all 14 memories,
in groups, in about 51,000 core cycles, and then raises ``bist_done``.
``bist_fail`` is set by the first miscompare and stays set. Both outputs fall
on the third rising ``core_clk`` edge after ``bist_en`` falls, and stay 0
until ``bist_en`` rises again. ``bist_en`` must stay low for at least 8
``link_clk`` cycles after ``core_rst_n`` rises before it may rise, and stay
high until ``bist_done``.

After ``bist_en`` falls the chip restarts as after ``core_rst_n``, with
learning requested, and its memories hold the test's last pattern. The
restart takes longer than after ``core_rst_n``. The hold of the other units
ends on the seventh rising ``core_clk`` edge after the clock restarts. The
core units leave reset two ``core_clk`` edges later and the link domain two
``link_clk`` edges later, so the receiver first samples the link on the third
rising ``link_clk`` edge after the hold ends (section 2.3). The matcher must
hold ``link_valid`` low on the first ten rising ``link_clk`` edges after the
first rising ``core_clk`` edge of the restart, and can send the first word on
the eleventh.

The ten edges are derived as follows. Because ``core_clk`` runs faster than
``link_clk`` (section 2.4), at most six ``link_clk`` edges fall between the
first and the seventh rising ``core_clk`` edge. The first ``link_clk`` edge
after the end of the hold is then at most the seventh, or the eighth where
the end of the hold nearly coincides with a ``link_clk`` edge, because the
link reset synchronizer resolves either way. The synchronizer releases the
link domain on the next edge, and the edge after that, at most the tenth, is
the first edge of section 2.3. The ``bist_en`` synchronizer adds no
uncertainty, because ``bist_en`` is static when the clock restarts.

The memories are tested in five groups, one after another. A group is sized
so that its memories together draw at most 429 pJ a cycle, the grid bank's
figure in the power virus, even when every memory in it writes (110.9 pJ a
write for a background memory). The two background memories of the north row
R5 are never in one group.

===== ======================================== =====================
Group Memories                                 Energy a write cycle
===== ======================================== =====================
0     background 0, 2 and 8                    333 pJ
1     background 1, 3 and 9                    333 pJ
2     background 4 and 6                       222 pJ
3     background 5 and 7                       222 pJ
4     the four grid memories, through port A   236 pJ
===== ======================================== =====================

Background memory i holds words 1024 i to 1024 i + 1023 of the pixel map
(section 4.1) and stands in row R(i / 2 + 1) of the floorplan.

6.3 Scan
--------

In ``scan_mode`` every reset synchronizer is bypassed, so the reset pins
reach the flops directly, and the link domain runs on ``core_clk``.
