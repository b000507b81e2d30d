# =============================================================================
# patch_timing.tcl    slack through each net of a metal-only patch
# =============================================================================

source flow/settings.tcl

set mode       [setting_from_env MODE     func]
set corner     [setting_from_env CORNER   slow]
set input_db   [setting_from_env TIMING_DB  $layout_dir/final.odb]
set spef_dir   [setting_from_env SPEF_DIR   $layout_dir/final_rc]
set patch_file [setting_from_env PATCH_FILE eco/release_1_2.patch]

array set corner_libs [list slow $slow_libs typ $typical_libs fast $fast_libs]
read_libraries $corner_libs($corner)
read_db $input_db

if {![file exists $spef_dir/$corner.spef]} {
  puts "PATCH TIMING FAIL: no parasitics at $spef_dir/$corner.spef"
  exit 1
}
read_spef $spef_dir/$corner.spef

set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/$mode.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Nets of the patch
# -----------------------------------------------------------------------------

# Every net that the patch names, new or of the base
set names {}
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[llength $line] == 3} {
    lappend names [lindex $line 2]
  }
}
close $channel
set names [lsort -unique $names]
if {![llength $names]} {
  puts "PATCH TIMING FAIL: no net in $patch_file"
  exit 1
}

# -----------------------------------------------------------------------------
# Worst paths through them
# -----------------------------------------------------------------------------

set unconstrained 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "PATCH TIMING FAIL: no net $name in $input_db"
    exit 1
  }
  foreach check {max min} label {setup hold} {
    set path_end [lindex [find_timing_paths -path_delay $check -through $net -group_path_count 1] 0]
    if {$path_end eq ""} {
      puts [format "patch %s %s %-6s %-26s none" $mode $corner $label $name]
      incr unconstrained
      continue
    }
    puts [format "patch %s %s %-6s %-26s %8.3f  %s -> %s" $mode $corner $label $name \
      [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
puts "patch $mode $corner nets [llength $names], checks without a path $unconstrained"
