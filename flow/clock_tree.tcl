# =============================================================================
# clock_tree.tcl    clock trees and post-tree timing repair
# =============================================================================

source flow/settings.tcl

set input_db  [setting_from_env CTS_INPUT  $layout_dir/3_place.odb]
set output_db [setting_from_env CTS_OUTPUT $layout_dir/4_cts.odb]

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------

# The SRAMs have no fast view at -40 C, so their -55 C one stands in
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/${background_master}_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/${grid_master}_fast_1p32V_m55C.lib]

read_libraries {}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $input_db

source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_dlygate*}
set_routing_layers -signal $signal_layers

connect_supplies

proc report_scenes {} {
  foreach scene $::scenes {
    puts [format "worst slack max %.3f %s" [worst_slack -max -scene $scene] $scene]
    puts [format "worst slack min %.3f %s" [worst_slack -min -scene $scene] $scene]
  }
  puts [format "worst slack max %.3f" [worst_slack -max]]
  puts [format "worst slack min %.3f" [worst_slack -min]]
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Trees are built in the functional mode alone
set sdc_dir [file dirname $sdc_file]
read_sdc -mode func $sdc_dir/func.sdc
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
set scenes {func_slow func_fast}

# The cell library limits every net to a fanout of 8, clock nets too. The
# skew bound keeps the tree builder from spending skew on timing.
clock_tree_synthesis -max_skew 0.35 -sink_clustering_size 8 \
  -distance_between_buffers 200 -apply_ndr none

# -----------------------------------------------------------------------------
# Timing after the tree
# -----------------------------------------------------------------------------

# Port delays follow the built tree. Reading the constraints again makes
# every clock ideal, so they are propagated once more.
set ::clock_tree_built 1
read_sdc -mode func $sdc_dir/func.sdc

# Scan shift and the memory BIST get hold repair too
foreach mode {shift bist} {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  lappend scenes ${mode}_slow ${mode}_fast
}
foreach mode {func shift bist} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

estimate_parasitics -placement
puts "After the tree"
report_scenes

# Sign-off extraction reads up to 12% more capacitance than these estimates
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
# Hold into the SRAMs needs 0.1 ns in hand, since their hold checks read tight
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.05

detailed_placement
check_placement

estimate_parasitics -placement
puts "After repair"
report_scenes

write_db $output_db

# Tree spread at the slow corner, without the timing derates
unset_timing_derate
report_clock_latency -scenes func_slow -digits 3
