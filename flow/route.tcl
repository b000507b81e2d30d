# =============================================================================
# route.tcl    global route, antennas, fill cells, detailed route
# =============================================================================

source flow/settings.tcl
source flow/settings_clock.tcl

set input_db  [setting_from_env ROUTE_INPUT $layout_dir/4_cts.odb]
set output    [setting_from_env ROUTE_OUTPUT $layout_dir/5_route]

# -----------------------------------------------------------------------------
# Modes and corners
# -----------------------------------------------------------------------------

read_libraries {}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $input_db

# Port delays follow the built tree
set ::clock_tree_built 1
set sdc_dir [file dirname $sdc_file]
set scenes {}
foreach mode {func shift bist} {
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

source $platform/setRC.tcl

top_metal_rc
set_dont_use {sg13g2_IOPad* sg13g2_dlygate*}

proc report_scenes {} {
  foreach scene $::scenes {
    puts [format "worst slack max %.3f %s" [worst_slack -max -scene $scene] $scene]
    puts [format "worst slack min %.3f %s" [worst_slack -min -scene $scene] $scene]
  }
  puts [format "worst slack max %.3f" [worst_slack -max]]
  puts [format "worst slack min %.3f" [worst_slack -min]]
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal2 and Metal3 carry most pin access, so their global capacity is cut
# hardest. This roughly halves detailed routing time on this kit.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

# The top level of the core clock goes first, on the top metals alone
set block [ord::get_db_block]
source flow/clock_top.tcl
clock_top_routing [clock_top_nets] $clock_layers

# Without -allow_congestion the router stops with an error on any overflow
global_route -congestion_report_file $layout_dir/congestion_route.rpt \
  -guide_file $output.guide
puts "global route overflow 0"
clock_top_routing_report

estimate_parasitics -global_routing
puts "After global route"
report_scenes

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

# Global routes read setup about 0.4 ns and hold about 0.05 ns better than
# sign-off's extraction of the routed wires (run 11), so slew, load and hold
# keep a margin here and the routed round closes setup
global_route -start_incremental

# The taps are balanced again on the global routes, which read the leaf
# trees' wires up to 0.25 ns later than the placement estimate did
set dbu   [$block getDbUnitsPerMicron]
clock_top_hold 0
clock_top_balance [clock_top_taps] -global_routing
clock_top_hold 1

repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.0 {*}[setup_repair_options]

# hold with delay cells
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05
set_dont_use sg13g2_dlygate*
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "After repair on global routes"
report_scenes

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
check_antennas

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------

# Fill cells only, since decap cells break Metal1 spacing (M1.b) in the rows
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $output.drc -bottom_routing_layer Metal1 \
  -top_routing_layer TopMetal2 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations $violations"
clock_top_routing_report

check_antennas

write_db  $output.odb
write_def $output.def
