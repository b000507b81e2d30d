# =============================================================================
# corner_timing.tcl    extracted timing of one mode and corner
# =============================================================================

source flow/settings.tcl

set mode     [setting_from_env MODE     func]
set corner   [setting_from_env CORNER   slow]
set input_db [setting_from_env TIMING_DB $layout_dir/final.odb]
set spef_dir [setting_from_env SPEF_DIR  [file rootname $input_db]_rc]
set report   [setting_from_env TIMING_REPORT ""]

array set corner_libs [list slow $slow_libs typ $typical_libs fast $fast_libs]
read_libraries $corner_libs($corner)
read_db $input_db

if {![file exists $spef_dir/$corner.spef]} {
  puts "TIMING FAIL: no parasitics at $spef_dir/$corner.spef"
  exit 1
}
read_spef $spef_dir/$corner.spef

set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/$mode.sdc
set_propagated_clock [all_clocks]

# worst slack by check
puts [format "timing %s %s setup %.3f" $mode $corner [worst_slack -max]]
puts [format "timing %s %s hold %.3f" $mode $corner [worst_slack -min]]

if {$report ne ""} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -format full_clock_expanded -digits 3 > $report.setup
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -format full_clock_expanded -digits 3 > $report.hold
}
