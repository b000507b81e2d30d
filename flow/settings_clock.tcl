# =============================================================================
# settings_clock.tcl    clock tree and its top level
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Gates whose registers span more than the gate span (half the perimeter of
# their box) are copied by region, each region within the region span and of
# at least the region sinks on average (plan, section on the clock tree)
set clock_gate_master   sg13g2_slgcp_1
set clock_gate_span     1000.0
set clock_region_span   500.0
set clock_region_sinks  16
set clock_trunk_sinks   1000

# Top level of the core clock (plan, section on the clock distribution):
# root, ribs and taps of the strongest buffer. A region's sinks count every
# register and macro pin below its pins, through the clock gates. Regions
# are cut at the median until each holds at most the tap sinks within the
# tap span, and a region of fewer than the least joins its nearest one.
set clock_top_pad      u_pad_core_clk
set clock_top_buffer   sg13g2_buf_16
set clock_tap_buffer   sg13g2_buf_8
set clock_top_fanout   8
set clock_tap_sinks    192
set clock_tap_least    64
set clock_tap_span     600.0
set clock_tap_gap      30.0

# Rib cells on one band stand this far apart along the spine, half the
# pitch of the grid's straps, so that no two draw on one stretch of it
set clock_rib_pitch    60.0

# Balance of the taps. A buffer of one into a tap cell's input adds 0.10 to
# 0.15 ns at the slow corner, since it also slows the tap cell's input edge.
# The first round counts with the upper value, so that no tap is pushed
# past the latest, and later rounds with the delay measured in the one before.
set clock_delay_cell     sg13g2_buf_1
set clock_delay_step     0.125
set clock_balance_rounds 4

# Leaf trees take the buffers and inverters of sizes 2 and 4 alone. With
# the larger ones the builder drove a leaf of at most eight pins within
# 60 um from a size-16 inverter (plan, section on the clock distribution).
set clock_leaf_cells   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_2 sg13g2_inv_4}
set clock_barred_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}

# Leaves aim at this slew at the slow corner, about 0.13 ns typical, within
# sign-off's 0.15 ns. Aims of 84 ps (the libraries' pace) and 0.15 ns took
# 4,000 and 2,600 um2 more of clock cells and left the core utilization
# over its window (run 20).
set clock_leaf_slew    0.18

# SRAM clock pins hang one tree cell above the registers of their tap, since
# their inputs hold 0.3 to 0.5 ns at the fast corner
set clock_macro_lead_cells 1

# A pin that then leads the registers of its tap by more than about one
# leaf cell and its net gets delay cells in front of it, at most these
set clock_macro_lead_most       0.25
set clock_macro_lead_cells_most 4

# Clock nets that reach no register or macro pin, the top level among them,
# take the top metals, where a 2.35 mm net has about 30 ohm. Rules of double
# spacing lengthened the builder's earlier trees (run 16), so none is used.
set clock_layers         TopMetal1-TopMetal2
set clock_ndr            0
set clock_ndr_layers     Metal2:TopMetal2
set clock_branch_spacing *2
set clock_trunk_width    *2
