# =============================================================================
# layout_hooks.tcl    options of the place-and-route tool's own
# =============================================================================

# The tree builder spends skew on timing unless a bound is given, and aims
# the leaves at the libraries' pace unless given a slew
proc clock_tree_options {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew]
}

# Setup repair on global routes that changes only the cells of failing
# paths, where the full repair also resizes and buffers paths that meet
proc setup_repair_options {} {
  return [list -few_cells]
}

# One window of a dump, and each net's signal for every pin on it, since the
# dump holds the nets of the chip's level only. Times in the dump are in ps.
proc read_window_activity {dump scope from_ns to_ns} {
  read_vcd -nets -scope $scope -begin_time [expr {round($from_ns * 1000)}] \
    -end_time [expr {round($to_ns * 1000)}] $dump
}

# Nets of the clock's top level keep to the top metals and are routed first,
# so that no other net pushes them down to the thin layers
proc clock_top_routing {nets layers} {
  foreach net $nets {
    set box [$net getTermBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set hpwl [expr {double([$box dx] + [$box dy]) / $dbu}]
    set_net_routing -layers $layers -max_length [expr {round(2.0 * $hpwl + 100.0)}] [$net getName]
  }
}

# Nets of the top level that left their layers or length
proc clock_top_routing_report {} {
  report_net_routing -violators
}

# Hold repair that brings the ends under the margin up to it, and pads no
# end that already meets it
proc hold_repair_options {} {
  return [list -hold_missed_only]
}
