# =============================================================================
# picture.tcl    image of the placed layout
# =============================================================================

source flow/settings.tcl

set def_file   [setting_from_env PICTURE_DEF $layout_dir/3_place.def]
set image_file [setting_from_env PICTURE     $layout_dir/3_place.png]

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
read_lef $bond_pad_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

save_image -width 1600 $image_file
