# =============================================================================
# eco.tcl    last timing repair on the routed database
# =============================================================================

source flow/settings.tcl

set input_db  [setting_from_env ECO_INPUT  $layout_dir/5_route.odb]
set output_db [setting_from_env ECO_OUTPUT $layout_dir/6_eco.odb]

# -----------------------------------------------------------------------------
# Modes and corners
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
set_dont_use {sg13g2_IOPad* sg13g2_dlygate*}
set_routing_layers -signal $signal_layers

set rc_rules $platform/rcx_patterns.rules

proc report_scenes {} {
  foreach scene $::scenes {
    puts [format "worst slack max %.3f %s" [worst_slack -max -scene $scene] $scene]
    puts [format "worst slack min %.3f %s" [worst_slack -min -scene $scene] $scene]
  }
  puts [format "worst slack max %.3f" [worst_slack -max]]
  puts [format "worst slack min %.3f" [worst_slack -min]]
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
  puts "fanout violations [sta::max_fanout_violation_count]"
}

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules -for_timing
puts "Routed, extracted"
report_scenes

# -----------------------------------------------------------------------------
# ECO round
# -----------------------------------------------------------------------------

# Every repair runs on the extracted wires and changes nothing where nothing
# fails. The margins cover the 12% more capacitance that sign-off extracts
# at the slow corner.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
remove_fillers
set fill_count [expr {$cells_before - [llength [$block getInsts]]}]

# Late cell delays are derated by 9% rather than the constraints' 5% during
# setup repair, since the slow sign-off RC slows heavily loaded gates more
# than these wires show.
foreach mode {func bist} {
  set_mode $mode
  set_timing_derate -cell_delay -late 1.09
}
set_mode func

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 30

# -----------------------------------------------------------------------------
# Buffers at far macro pins
# -----------------------------------------------------------------------------

# The top row of stores faces the north band, so its inputs are driven from
# below across the macro, where no buffer can stand. The fast views allow
# only 0.38 ns at the SRAM inputs, and such a wire of 360 um came to 0.39 ns.
# Every input net whose driver lies farther than this from its macro pin
# gets a buffer at the pin, which the placer then moves onto the nearest row.
set pin_buffer_distance 300.0
set pin_buffer_cell     sg13g2_buf_4
set dbu [$block getDbUnitsPerMicron]
set far_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
    if {$distance > $pin_buffer_distance} {
      lappend far_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    }
  }
}
foreach far $far_pins {
  lassign $far pin_name pin_x pin_y
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $pin_buffer_cell \
    -location [list $pin_x $pin_y] -buffer_name pin_buffer -net_name pin_net
}
puts "ECO pin buffers [llength $far_pins]"

repair_timing -setup -setup_margin 0.15
foreach mode {func bist} {
  set_mode $mode
  set_timing_derate -cell_delay -late 1.05
}
set_mode func
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental

set changed [expr {[llength [$block getInsts]] + $fill_count - $cells_before}]
puts "ECO cells added $changed"

detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
  -output_drc $layout_dir/6_eco.drc -verbose 1
puts "router violations [drt::detailed_route_num_drvs]"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement
check_antennas

write_db $output_db

extract_parasitics -ext_model_file $rc_rules -for_timing
puts "After the ECO round"
report_scenes

# Tree spread at the slow corner, without the timing derates
unset_timing_derate
report_clock_latency -scenes func_slow -digits 3
