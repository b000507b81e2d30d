# =============================================================================
# layout_hooks.tcl    options of the place-and-route tool's own
# =============================================================================

# The tree builder spends skew on timing unless a bound is given
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# One window of a dump, and each net's signal for every pin on it, since the
# dump holds the nets of the chip's level only. Times in the dump are in ps.
proc read_window_activity {dump scope from_ns to_ns} {
  read_vcd -nets -scope $scope -begin_time [expr {round($from_ns * 1000)}] \
    -end_time [expr {round($to_ns * 1000)}] $dump
}
