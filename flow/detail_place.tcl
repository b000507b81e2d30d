# =============================================================================
# detail_place.tcl    legal placement and the placed DEF
# =============================================================================

source flow/settings.tcl

read_libraries $slow_libs
read_db $layout_dir/3_spare.odb
read_sdc $sdc_file

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal4

connect_supplies

# Drop the low-activity fence before legalizing. Only its named flops are
# members, so the legalizer would push the gates beside them out of the strips.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Spare cells keep these sites from here on
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "Spare cells held  $spares"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $layout_dir/3_place.odb
write_def $layout_dir/3_place.def

# Pad ring fillers, corners and bond pads have no logic
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_*} $layout_dir/3_place.v
