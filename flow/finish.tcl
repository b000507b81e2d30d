# =============================================================================
# finish.tcl    final database, DEF and netlist
# =============================================================================

source flow/settings.tcl

set input_db [setting_from_env FINISH_INPUT $layout_dir/6_eco.odb]

read_libraries $slow_libs
read_db $input_db

# -----------------------------------------------------------------------------
# Fill cells and supplies
# -----------------------------------------------------------------------------

# Rows were filled before detailed routing, so this places only what the ECO
# round left open
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# The DEF goes out before any extraction, which would drop the router's patches
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# Fill cells, pad fillers, corners and bond pads have no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_*} $layout_dir/final.v
