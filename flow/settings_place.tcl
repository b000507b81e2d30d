# =============================================================================
# settings_place.tcl    placement, scan chains and spare cells
# =============================================================================

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density       0.62
set mouth_height        50.0

# The link domain's region holds its registers and clock gates at this
# density, and the hold and repair cells that the flow adds beside them
set link_density        0.55

# The output stage's region at the east end of C1 holds the ten registers
# that drive the output pads, with room for the cells that repair adds
set output_stage_length 40.0
set output_stage_height 60.0
set scan_chain_count    4
set scan_buffer         sg13g2_buf_4
set scan_fanout         8

# Spare cells (plan, section on spare cells). Every logic cell lies within
# the reach, counted along x and y, of a group.
set spare_reach         300.0
set spare_bin           30.0
set spare_row_width     36.0
set spare_tie_fanout    8
set spare_group {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_1     2
  sg13g2_and2_1    2
  sg13g2_mux2_1    1
  sg13g2_a21oi_1   1
  sg13g2_xor2_1    1
  sg13g2_buf_2     1
  sg13g2_buf_4     1
}
