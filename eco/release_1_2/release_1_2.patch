# =============================================================================
# release_1_2.patch    metal-only changes of release 1.2
# =============================================================================
#
# Instance, pin, net. The pin leaves its net of release 1.1 and joins the
# one named. The patch makes every net named eco_*, and every other net must
# be one of release 1.1's. Spare inputs left out stay on their tie nets.

# -----------------------------------------------------------------------------
# Scan outputs, low unless scan_mode is high
# -----------------------------------------------------------------------------

# Each chain is gated on its way to the pad, past its last functional load,
# where the nets touched lie on Metal4 and below as far as they can, so the
# long pad wires on the top metals keep their shapes. Chains 2 and 3 have no
# such net: their gates sit on net11691 and net9957, whose few Metal5
# segments go. The mode comes from the scan_mode pad or its buffers.
spare_1_and2_1_0     A        u_core.u_point_transform.height[12]   # chain 0, last flop
spare_1_and2_1_0     B        _01046_                               # scan_mode pad
spare_1_and2_1_0     X        eco_scan_out_0
u_pad_scan_out_0     c2p      eco_scan_out_0

spare_17_and2_1_0    A        _00024_                               # chain 1, last flop
spare_17_and2_1_0    B        net13102                              # scan_mode, buffered
spare_17_and2_1_0    X        eco_scan_out_1
rebuffer11390        A        eco_scan_out_1                        # two inverters to the pad

spare_19_inv_1_0     Y        eco_tie_high_19                       # input stays on its tie-low
spare_19_mux2_1_0    A0       eco_tie_high_19
spare_19_mux2_1_0    A1       net11691                              # chain 2, inverted, pad path only
spare_19_mux2_1_0    S        net13101                              # scan_mode, buffered
spare_19_mux2_1_0    X        eco_scan_out_2_n
rebuffer11692        A        eco_scan_out_2_n                      # inverter to the pad

spare_39_and2_1_0    A        net9957                               # chain 3, last flop, buffered
spare_39_and2_1_0    B        net9827
spare_39_and2_1_0    X        eco_scan_out_3
rebuffer11471        A        eco_scan_out_3                        # two inverters and a buffer to the pad

# -----------------------------------------------------------------------------
# Link side: a packet word in the capture stages, or a FIFO write
# -----------------------------------------------------------------------------

spare_49_inv_1_0     A        net12809                              # link_valid low, two of its hold delays on
spare_49_inv_1_0     Y        eco_link_valid
spare_49_nand2_1_0   A        eco_link_valid
spare_49_nand2_1_0   B        _00028_                               # sample_valid low
spare_49_nand2_1_0   Y        eco_burst_start_n
spare_49_nor2_1_0    A        _01767_                               # word_take
spare_49_nor2_1_0    B        _01772_                               # fifo_write
spare_49_nor2_1_0    Y        eco_no_capture
spare_49_nand2_1_1   A        eco_burst_start_n
spare_49_nand2_1_1   B        eco_no_capture
spare_49_nand2_1_1   Y        eco_capture_word
spare_49_buf_4_0     A        eco_capture_word                      # drives the wire to group 0
spare_49_buf_4_0     X        eco_capture_word_far

# Held while the link domain is in reset
spare_0_mux2_1_0     A0       eco_capture_pending
spare_0_mux2_1_0     A1       eco_capture_word_far
spare_0_mux2_1_0     S        net4938                               # link domain reset, low in reset
spare_0_mux2_1_0     X        eco_capture_next
spare_0_inv_1_0      Y        eco_tie_high_0                        # input stays on its tie-low
spare_0_sdfrbpq_1_0  D        eco_capture_next
spare_0_sdfrbpq_1_0  RESET_B  eco_tie_high_0
spare_0_sdfrbpq_1_0  Q        eco_capture_pending

# -----------------------------------------------------------------------------
# Parser: with no packet in flight, a discarded word counts one packet
# -----------------------------------------------------------------------------

spare_0_nor2_1_0     A        u_core.u_link_receiver.head_valid
spare_0_nor2_1_0     B        _02107_                               # FIFO pointers differ
spare_0_nor2_1_0     Y        eco_nothing_waiting
spare_0_inv_1_1      A        eco_capture_pending
spare_0_inv_1_1      Y        eco_capture_idle
spare_0_nand2_1_0    A        eco_nothing_waiting
spare_0_nand2_1_0    B        eco_capture_idle
spare_0_nand2_1_0    Y        eco_discarded
spare_0_nand2_1_1    A        _01907_                               # in_packet low
spare_0_nand2_1_1    B        eco_discarded
spare_0_nand2_1_1    Y        eco_count_withheld
spare_0_and2_1_0     A        _15485_                               # first blocked cycle, no count in 1.1
spare_0_and2_1_0     B        eco_count_withheld
spare_0_and2_1_0     X        eco_reset_no_count
_37210_              B1       eco_reset_no_count                    # was _15485_
