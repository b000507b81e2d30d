# =============================================================================
# clock_skew.tcl    clock skew over flops and macro clock pins
# =============================================================================

# Clock arrival at every register clock pin and at the 36 clock pins of the
# macros, for one mode and corner of the final layout, on sign-off's extraction.
# Exits non-zero when the spread of one clock's arrivals exceeds the limit.

source flow/settings.tcl

set mode       [setting_from_env MODE   func]
set corner     [setting_from_env CORNER slow]
set skew_limit [setting_from_env SKEW_LIMIT 0.7]
set input_db   [setting_from_env SKEW_DB $layout_dir/final.odb]

if {$corner eq "slow"} {
  read_libraries $slow_libs
} else {
  read_libraries $fast_libs
}
read_db $input_db

set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/$mode.sdc
set_propagated_clock [all_clocks]

set spef_file [setting_from_env SPEF_DIR $layout_dir/final_rc]/$corner.spef
if {![file exists $spef_file]} {
  puts "CLOCK SKEW FAIL: no parasitics at $spef_file"
  exit 1
}
read_spef $spef_file

# sinks: register clock pins and every macro clock pin
set macro_pins [get_pins -hierarchical {*/A_CLK */A_BIST_CLK */B_CLK */B_BIST_CLK}]
puts "macro clock pins [llength $macro_pins]"
if {[llength $macro_pins] != 36} {
  puts "CLOCK SKEW FAIL: expected 36 macro clock pins"
  exit 1
}
set sinks [concat [all_registers -edge_triggered -clock_pins] $macro_pins]

# arrivals by clock
array set earliest {}
array set latest {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name $clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "CLOCK SKEW FAIL: no arrival at [get_full_name $pin]"
    exit 1
  }
  if {![info exists earliest($clock)] || $arrival < [lindex $earliest($clock) 0]} {
    set earliest($clock) [list $arrival [get_full_name $pin]]
  }
  if {![info exists latest($clock)] || $arrival > [lindex $latest($clock) 0]} {
    set latest($clock) [list $arrival [get_full_name $pin]]
  }
}

if {[array size latest] == 0} {
  puts "CLOCK SKEW FAIL: no clocked sink found"
  exit 1
}

set status 0
foreach clock [lsort [array names latest]] {
  set skew [expr {[lindex $latest($clock) 0] - [lindex $earliest($clock) 0]}]
  set verdict [expr {$skew <= $skew_limit ? "ok" : "MISS"}]
  if {$verdict ne "ok"} {
    set status 1
  }
  puts [format "skew %-8s %-6s %-5s %.3f ns (limit %.3f)  %s" $clock $mode $corner $skew $skew_limit $verdict]
  puts "  earliest [lindex $earliest($clock) 0] at [lindex $earliest($clock) 1]"
  puts "  latest   [lindex $latest($clock) 0] at [lindex $latest($clock) 1]"
}
exit $status
