# =============================================================================
# extract.tcl    corner parasitics of a routed layout
# =============================================================================

# The router's own extraction reads each pad's 70 um bond pad into its net
# (2.06 pF on link_rst_n against sign-off's 0.24 pF) and 5 to 8% more
# capacitance elsewhere, so the open extractor that sign-off uses stands in.

source flow/settings.tcl

set input_def [setting_from_env EXTRACT_DEF $layout_dir/5_route.def]
set spef_dir  [setting_from_env EXTRACT_DIR [file rootname $input_def]_rc]

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
read_lef $bond_pad_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $input_def

extract_corners $spef_dir [dict keys $corner_rc]
puts "extracted [llength [[ord::get_db_block] getNets]] nets into $spef_dir"
