# =============================================================================
# check_diodes.tcl    the antenna diode rules on the final layout
# =============================================================================
#
# Reads the final database and fails where a pin breaks either rule of
# flow/antenna_diodes.tcl: an input of an SRAM or a pad cell with neither a
# diode nor a standard-cell driver beside it, a standard-cell input that a
# pad drives with no diode beside it, or a gate past its share of the limit
# in the router's antenna check. It fails as well when it finds no block pin
# or reads no gate in the report, since then it checked nothing.

source flow/settings.tcl
source flow/antenna_diodes.tcl

read_db [setting_from_env DIODE_DB $layout_dir/final.odb]
set block [ord::get_db_block]
set pins [llength [antenna_block_pins $block]]
set failing [antenna_diode_report $block [setting_from_env DIODE_REPORT $layout_dir/diode_check_antenna.rpt]]
if {$pins == 0} {
  puts "DIODE CHECK FAILED: no pin of an SRAM or a pad cell found"
  exit 1
}
if {$failing > 0} {
  puts "DIODE CHECK FAILED: $failing pins break the diode rules"
  exit 1
}
puts "DIODE CHECK PASSED"
