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

# -----------------------------------------------------------------------------
# Worst slack by path class
# -----------------------------------------------------------------------------

proc class_slack {check args} {
  set worst ""
  set where ""
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
  }
  return [list $worst $where]
}

set classes [list \
  "register paths"       [list -from [all_registers] -to [all_registers -data_pins]] \
  "register resets"      [list -from [all_registers] -to [all_registers -async_pins]] \
  "link inputs"          [list -from [get_ports {link_valid link_data[*]}]] \
  "reset pins"           [list -from [get_ports {core_rst_n link_rst_n}]] \
  "report outputs"       [list -to [get_ports {out_valid out_data[*]}]] \
  "test and status pins" [list -from [get_ports {scan_in[*] scan_en bist_en}]] \
  "test outputs"         [list -to [get_ports {scan_out[*] bist_done bist_fail}]]]
if {[llength [get_clocks -quiet link_clk]]} {
  lappend classes \
    "link to core" [list -from [get_clocks link_clk] -to [get_clocks core_clk]] \
    "core to link" [list -from [get_clocks core_clk] -to [get_clocks link_clk]]
}
foreach {name arguments} $classes {
  foreach {check label} {max setup min hold} {
    lassign [class_slack $check {*}$arguments] slack where
    if {$slack eq "" || $slack > 1e6} {
      set text "none"
    } else {
      set text [format "%.3f  %s" $slack $where]
    }
    puts [format "class %s %s %s %-22s %s" $mode $corner $label "$name" $text]
  }
}

# -----------------------------------------------------------------------------
# Slew and load limits
# -----------------------------------------------------------------------------

# The pads' board pins are left out, as sign-off holds them to their tables
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limit_report [sta::redirect_string_end]
set over {}
foreach line [split $limit_report \n] {
  if {[regexp {^(\S+/\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+} $line -> pin_name] && ![string match */pad $pin_name]} {
    lappend over $pin_name
  }
}
puts [format "limits %s %s over %d %s" $mode $corner [llength $over] [join [lrange $over 0 4] " "]]
