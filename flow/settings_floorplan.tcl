# =============================================================================
# settings_floorplan.tcl    die, pad ring and macro rows
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan (um)
# -----------------------------------------------------------------------------

# Core width follows from the macro columns and the spine, core height from
# the macro rows and the two channels, die side from the pad ring. The
# channel heights come from the measured cell area (flow/outline.py).
set halo             10.0
set spine_width      86.59
set band_height      60.0
set keepout_size     300.0
set ring_margin      60.0
set pad_length       180.0
set pad_width        80.0
set seal_and_bond    140.0
set bond_pad_size    70.0
set supply_pad_gap   10.0

# Macro rows from the south and the way their pin edges face
set row_facing {1 up 2 down 3 up 4 down 5 up}
set grid_rows  {u_height_a 1 u_count_a 2 u_height_b 3 u_count_b 4}

# Edges of the signal pads, by port name
set pad_edges {
  w {link_clk link_rst_n link_valid link_data}
  e {out_clk out_valid out_data}
  s {core_clk core_rst_n scan_mode scan_en scan_in scan_out bist_en bist_done bist_fail}
}
