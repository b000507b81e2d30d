.. ============================================================================
.. design_review.rst    review findings, fixes and covering tests
.. ============================================================================

==================================
Occupancy processor: design review
==================================

The design specification was reviewed before any design work started. It
was given, with the requirements and the locked sign-off limits, to
reviewers who had no part in it. They worked concrete cases through it
(areas and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own
hazards) and reported only faults that they could show with a failing case.
The specification was then fixed. Each finding is closed by the test or run
named in its row. Sections cited in the tables are those of the Occupancy
processor: interface description.

1 First review
==============

The first review found the faults below.

==== ============================================== ======== ============================================== ======================================
No.  Failing case                                   Severity Fix, or reason for none                        Test or run
==== ============================================== ======== ============================================== ======================================
R1   Forwarding compared cells, but the two-port    high     A2 compares the 10-bit word address and bank   ``+test=forwarding`` (one word at
     macro returns an undefined word when a point            of the three older points and forwards the     distances 1 to 4) and
     reads a word on the edge where the point three          newest merged word whole. The point then       ``+test=random +seed=1``, with the
     places earlier writes another byte of it                updates its own byte.                          testbench model of the grid macro
     (cells 20 and 21 at distance 3). The kit's                                                             returning a corrupted word on a
     simulation model returns the old word, so                                                              same-edge read and write
     simulation hid the fault.

R2   The peak finder cleared rows up to 62 only.    high     Rows 62 and 63 are cleared after the last      ``+test=peaks`` (points on row 63 in
     Row 63 kept counting in every frame of its              centre row, so the bank is all zero after the  one frame and none after), and the RTL
     bank and saturated into a permanent false               pass.                                          assertion in the peak finder that the
     peak.                                                                                                  bank reads zero after the pass

R3   The grid banks were not cleared after          high     Both banks are cleared in each learning frame, ``+test=resets`` (reset in mid-scan
     power-up, reset or BIST. A gate simulation              four macros at once in 1,024 cycles, and a     with random SRAM contents), gate
     started from all ones reports a peak of 255 at          learning frame reports no peaks.               simulation from all ones and from
     (0, 0), and the first frame adds onto stale                                                            random states, and the four-state
     counts.                                                                                                check after reset

R4   After either reset the receiver could take a   high     The receiver waits for ``link_valid`` low for  ``+test=resets`` (resets at minimum
     word in the middle of a burst as a header, so           one cycle after a reset, the matcher leaves    length on a header, first pixel,
     a pixel could be decoded as a register write.           three idle cycles after ``link_rst_n``, and a  mid-line, last pixel and idle cycle,
                                                             packet cut by a reset is dropped and counted.  ``link_rst_n`` released one to three
                                                                                                            cycles before a header, no register
                                                                                                            may change)

R5   A change of window size mapped pixels onto     high     A frame whose ``WIDTH`` or ``HEIGHT`` differs  ``+test=window`` (learned scene, width
     words learned for other pixels, and nothing             from the previous frame's requests learning.   changed in mid-frame, reports against
     relearned them, so people were missed for                                                              the model)
     minutes.

R6   BIST groups were limited by port count and let high     Groups are sized by Liberty energy. A          ``+test=bist``, and the IR check on
     eight background macros run together, 811 pJ a          write-heavy March element makes four           the BIST activity against 1.6%
     cycle against the 429 pJ of the power virus,            background macros draw 4 x 110.9 = 443.6 pJ a
     with row R5 at eight times its virus current.           cycle, above the 429 pJ of the virus, so a
                                                             group holds at most three, the two macros of
                                                             R5 are never together, and the four grid
                                                             macros form one group (interface description,
                                                             section 6.2). The test takes about 51,000
                                                             cycles.

R7   Entering or leaving BIST could switch a        medium   All units are held in reset while ``bist_en``  ``+test=bist`` (entered in
     macro's ``BIST_EN`` while ``MEN`` was high,             is high. ``BIST_EN`` comes from a flop and     mid-traffic, left into live traffic)
     which the macro datasheet forbids. BIST reads           changes only with ``MEN`` and ``BIST_MEN`` low with a wrapper assertion on the enable
     were timed from ``CLK`` while ``BIST_CLK``              around it, ``CLK`` and ``BIST_CLK`` are one    rule, the floorplan check that ``CLK``
     clocked them, and after BIST the background             net, and leaving BIST restarts the chip with   and ``BIST_CLK`` share a net, and
     held the test pattern with no relearning.               learning requested.                            ``bist`` timing at sign-off

R8   With a frame gap of one cycle the first point  medium   Each point carries its bank bit from A0. The   ``+test=frame_gap`` (last and first
     of a new frame could reach A0 before the bank           bank toggles when the frame-end marker enters  point on one cell), and the RTL
     swap and be written into the bank that the              A0 and is handed over when the marker leaves   assertion in the scatter accumulator
     peak finder owns.                                       A3.                                            that no point is written to the peak
                                                                                                            finder's bank

R9   The channels and spine held 24,300 of the      medium   C1 and C2 were widened to about 200 µm and     floorplan check in CI, which sums the
     29,400 planned cells at 86 to 94% density,              band T cut to 60 µm, the BIST and              placed cell area of each region and
     while band T was nearly empty.                          configuration registers moved to the strips    fails above 70%, and zero global-route
                                                             and east of R5, and each region is sized for   overflow in the run table
                                                             about 65% and never above 70%.

R10  The throughput figure counted the header word  medium   The figure is defined on the pixel words       ``+test=workload``, where a design
     of each line, so a correct design scored 99.69          alone, with ``link_clk`` at exactly 10.000 ns. that drops one pixel a line reads 99.7
     against a goal of 99.9.                                                                                and fails the goal

R11  The 0.7 ns skew target had no check, because   medium   A skew script of the project measures all      skew script on the routed database
     the skew figure of sign-off counts registers            flops and the 36 macro clock pins in ``func``
     only.                                                   and ``bist`` at both corners, as part of the
                                                             sign-off run. The target is not put in the
                                                             limits, because that figure leaves out the
                                                             macros.

R12  The ray fraction was sized for 320 steps, but  low      The ray keeps 12 fraction bits below the       ``+test=ray``
     the last pixel of a frame is 558 steps from             output LSB, so rounded steps drift at most 558
     the configured start.                                   x 2^-12 = 0.14 LSB.

R13  The limit on logic cells (64,000) is twice the none     No change. The estimate is not a limit, and    cell count of the first synthesis
     32,000 estimate.                                        synthesis settings alone can move a count by   against 32,000 in the README
                                                             half, so the limit is a ceiling at twice the
                                                             estimate. The size is steered toward 32,000
                                                             with ``PEAK_COUNT``.
==== ============================================== ======== ============================================== ======================================

2 Second review
===============

The fixed specification was reviewed again in the same way. The cases below
were found and fixed.

==== ============================================== ======== ============================================== ======================================
No.  Failing case                                   Severity Fix, or reason for none                        Test or run
==== ============================================== ======== ============================================== ======================================
S1   A learning frame that misses lines (core reset high     Learning is requested again until a learning   ``+test=window``
     during line 120 of the first frame) leaves              frame is complete (interface description,
     background words unlearned, which are then              section 3.2).
     compared as if learned.

S2   Virus activity averaged over frames hides the  high     The power window of sign-off is one            ``+test=virus`` with the sign-off
     grid current, because the banks swap each               scan-and-clear interval of a normal frame with power window, ``make power-maps``
     frame and the scan takes only 4% of a frame.            a point in each cycle, and the virus run
                                                             prints it. The next frame's window, with the
                                                             banks swapped, drew 50.82 mW against 50.86 mW
                                                             (run 6 netlist), so the printed window is the
                                                             heavier assignment.

S3   New settings took effect while the previous    medium   Settings switch with the frame-start marker as ``+test=peaks``
     frame was still in the pipeline and its grid            it passes each stage, and the peak threshold
     still being scanned.                                    travels with its bank (interface description,
                                                             sections 3.1 and 4.4).

S4   The learning-frame clear erased the previous   high     The clear starts after the scan ends, and the  ``+test=window``
     frame's grid before its scan.                           smallest window (64 x 64) lasts long enough
                                                             for both (interface description, section 4.5).

S5   Scan capture was untimed where the link and    medium   The ``shift`` constraints leave ``scan_en``    ``shift`` timing at sign-off
     core domains share ``core_clk`` in                      free, so shift and capture paths are both
     ``scan_mode``.                                          timed at 25 MHz, and no asynchronous exception
                                                             stands between the domains in that mode.

S6   A frame cut short had no defined end and no    medium   A frame ends when the line number does not     ``+test=frame_gap``
     safe bank exchange.                                     increase. A frame that ends while the other
                                                             bank is still busy is an overrun, which
                                                             reports the points that its grid took and no
                                                             peaks. Unless it is a learning or points-lost
                                                             frame, both grids are cleared after the scan
                                                             (interface description, sections 2.3 and
                                                             4.5).
==== ============================================== ======== ============================================== ======================================

3 Release 2.1 findings
======================

Release 2.1's layout and its run record were read against the plan's
clock design. Each finding below has a failing case on release 2.1 (run
19), the fix, and the run that shows it (run 20 is release 2.2).

==== ============================================== ======== ============================================== ======================================
No.  Failing case                                   Severity Fix, or reason for none                        Test or run
==== ============================================== ======== ============================================== ======================================
C1   The spine's rib inputs spread by 0.10 ns once  medium   The top-level nets are routed first on the top Run 20: rib inputs 0.047 to 0.060 ns
     routed: the router took 320 and 203 um of the           metals, and the router reports any that leave  after the root, no top-level net off
     spine to Metal4.                                        them. A root at the middle, fed by the pad     the top metals. The middle root
                                                             over 1.2 mm, saw a 0.97 ns edge, so the root   trial: a 0.709 ns arrival at the
                                                             stays at the pad.                              root's input.

C2   Leaf trees of size-16 cells: 911               high     Both builder runs bar sizes 8 and 16, because  Run 20: 2,291 clock cells below the
     ``sg13g2_inv_16`` for leaves of at most eight           the second run resized the gated trees from    taps, 28,403 um2 (2.1: 54,448), and
     pins, and the utilization out of its window.            the whole library whatever buffer list it was  the core utilization 52.05%.
                                                             given; regions sized by the registers below
                                                             their pins; leaves aim at 0.18 ns of slew.

C3   Tap means scatter by 0.255 ns on sign-off's    medium   One cause fixed: a rib beside a TopMetal2      Run 20: all top-level nets on the top
     extraction after a balance within 0.10 ns on            strap band went down to Metal5 for 3.2 mm in   metals, tap means 1.733 to 1.904 ns on
     the global routes.                                      a trial, so rib and tap cells stand clear of   the extraction (0.171 ns). Open:
                                                             the straps. The leaf trees' routed wires       signoff/pending, ``clock_skew``.
                                                             still differ from the estimate.

C4   Hold cells between taps: 884 of a trial's      medium   Regions from the netlist were not tried. The   Run 20 hold census: 311 between two
     flop-to-flop hold cells sat between taps.               census now counts them by tap.                 taps, 0 within one. Open:
                                                                                                            ``hold_cells``.

C5   The report outputs' hold was a zero-cycle      medium   Hold is checked one core period before the     ``make port-phase`` and
     check, seven or eight hold cells on each                data leaves, in func and bist. The port phase  ``port-phase-gate``, seen to fail on
     output data path.                                       run shows that the port changes only on the    three broken inputs. Run 20: no hold
                                                             edge after ``out_clk`` rose, and stays in      cell on the output port (2.1: 71).
                                                             reset while ``bist_en`` is high.

C6   Own maps' worst drop 1.13% at size-16 clock    medium   A narrow TopMetal1 strap at every Metal1 rail  On release 2.1's layout 0.69%; run 20
     cells on one-sided Metal1 stubs.                        end farther than 13 um from a stack of its     0.55%, no spot above 0.6%.
                                                             net, checked in the grid stage.

C7   Every trial reran the floorplan and            low      Settings split by stage, and each stage's      A clock setting reran the clock tree
     placement, because one settings file fed                inputs list the files that it reads.           and later stages only (run record 20,
     every stage.                                                                                           section 3).

C8   The stricter antenna deck did not finish on    low      The deck starts on the release GDS as soon as  Run record 20, section 8.
     release 2.1's GDS.                                      it exists, beside the sign-off command.

C9   The README's results column named release      low      The column names release 2.2, and the README   README, section 1.
     2.0 while giving release 2.1's figures.                 says which release meets every target.
==== ============================================== ======== ============================================== ======================================

4 Release 2.3 findings
======================

Release 2.3's layout was read against the plan's skew bound in every mode
(L1 to L3), and the first release run of release 2.4 failed sign-off's
electrical check (L4). Each finding below has its failing case, the fix,
and the run that shows it (run 22 is release 2.4).

==== ============================================== ======== ============================================== ======================================
No.  Failing case                                   Severity Fix, or reason for none                        Test or run
==== ============================================== ======== ============================================== ======================================
L1   Skew over registers 1.502 ns in scan shift     high     Every register and clock gate on the link      Own ``clock-skew`` in shift: 1.502 ns
     (own check, macro pins in): the FIFO's                  clock, and the link receiver's spare group,    on release 2.3's layout (fails), 0.586
     overflow count stood 600 um east of the link            is held to a region beside the multiplexer     ns on run 22.
     domain, and the pad registers spread the link           (plan, section 5.2).
     tree over 1.3 mm of pads.

L2   The link multiplexer's tap joined the          medium   The taps and the multiplexer's tap are cut     Run 22: the tap on the rib of channel
     northern rib, 660 um away, because 53 taps              by height into ribs of counts within one       C2.
     filled the other ribs of eight.                         (plan, section 3.7).

L3   ``make signoff`` passed with the skew over     high     The own skew check runs in every mode at both  ``clock-skew`` on release 2.3's layout
     the bound: the own check ran in func and bist           corners (plan, section 8.3).                   exits 1.
     only.

L4   The pad of ``bist_en`` drove 2,989 um to its   medium   In the routed round, a pad of ``scan_mode`` or Sign-off's electrical check on run 22,
     synchronizer, 1.218 ns of slew against its              ``bist_en`` whose loads lie farther than 300   28 of 28 items.
     own 1.2 ns, since every mode holds the pin by           um drives them through a buffer beside it.
     case analysis and no repair sees its net.
==== ============================================== ======== ============================================== ======================================

5 Release 2.5 findings
======================

Release 2.5's GDS was reported with an antenna fault that neither the
router's check nor the sign-off command's shows (A1), and the README
described the stricter antenna deck incompletely (A2). Each finding below has
its failing case, the fix, and the run that shows it (run 24 is release
2.6).

==== ============================================== ======== ============================================== ======================================
No.  Failing case                                   Severity Fix, or reason for none                        Test or run
==== ============================================== ======== ============================================== ======================================
A1   ``load_slew10348/A`` read 237 against 200 on   high     Each routed ECO round gives every SRAM and pad ``make diode-check`` on release 2.5's
     TopMetal1 in a measure of the GDS with the              input a diode or driver within 50 um, every    layout: 1,323 block pins unprotected,
     macros' own metal and gates; the router's               pad load a diode, and every gate past 0.70 of  450 gates past 0.70 (fails). Run 24:
     check reads 182 there, and 450 gates past               its limit a diode, an SRAM pin a buffer, up    passes.
     0.70 of the limit. The SRAMs and pads are               to three rounds (plan, section 5.8).
     abstracts to the router.

A2   The README said only that the stricter         low      The README and the deck's make include say     README, section 3.
     antenna deck counts no driver's diffusion as            that the deck counts a driver's or a diode's
     a diode; it counts a driver or diode from the           diffusion only from the layer whose metal
     layer whose metal joins it to the gate.                 joins it to the gate.
==== ============================================== ======== ============================================== ======================================

6 Release 2.6 findings
======================

Release 2.6's ECO rounds took the skew over flops and macro clock pins past
the figure listed before (C1), the clock budget modelled another clock
than the plan's (C2), and the integration notes described release 2.4
(C3). Each finding below has its failing case, the fix, and the run that
shows it (run 25 is release 2.7).

==== ============================================== ======== ============================================== ======================================
No.  Failing case                                   Severity Fix, or reason for none                        Test or run
==== ============================================== ======== ============================================== ======================================
C1   The own skew check read 0.387 ns at the slow   medium   The ECO rounds cure clock gates past 0.70 of   ``make eco-skew-check`` on release
     corner on release 2.6 against 0.384 ns on its           their limit with metal bridges first, which    2.6's layout: 0.387 against 0.384 ns
     routed layout before the ECO rounds: a diode            add no load, and give a diode only where the   in three modes (fails). Run 25: 0.381
     on the gate net of the latest flop                      bridges leave one past the share; the final    against 0.384 ns in every mode (passes).
     (``_01040_``) after the tree was balanced.              skew may not exceed the routed one's (plan,
                                                             section 5.8).

C2   The clock budget read 2.221 ns against a       medium   The budget follows the plan's leaf trees:      ``make clock-budget-check`` (CI);
     measured mean of 1.889 ns: its leaf model put           regions of 192 sinks within 600 um, nets over  run 25: mean 1.889 ns, 0.030 ns off.
     every cell into eight loads over 60 um and              the share of the region that their sinks
     gave the slowest way, not the mean.                     cover, and half a delay cell for the balance
                                                             (plan, section 3.7): 1.919 ns.

C3   The integration notes gave release 2.4's sums, low      The notes describe the release that the        Integration notes, sections 1 to 8.
     power, timing and currents while the README             README names, with that build's figures.
     handed off release 2.6.
==== ============================================== ======== ============================================== ======================================
