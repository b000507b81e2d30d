# =============================================================================
# mode_timing.tcl    placed slow-corner timing of one mode
# =============================================================================

source flow/settings.tcl

set mode [setting_from_env MODE func]

read_libraries $slow_libs
read_db $layout_dir/3_place.odb
read_sdc constraints/$mode.sdc

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal4
estimate_parasitics -placement

puts "mode $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
