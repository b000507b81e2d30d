# =============================================================================
# eco.tcl    last timing and antenna repair on the routed database
# =============================================================================

source flow/settings.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl

set input_db  [setting_from_env ECO_INPUT  $layout_dir/5_route.odb]
set output_db [setting_from_env ECO_OUTPUT $layout_dir/6_eco.odb]

# -----------------------------------------------------------------------------
# Modes, corners and parasitics
# -----------------------------------------------------------------------------

# The routed layout is extracted as sign-off extracts it, maximum RC for the
# slow views and minimum RC for the fast ones, so no derate or margin stands
# in for the difference.
set rc_dir [setting_from_env ECO_PARASITICS $layout_dir/5_route_rc]

read_libraries {}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $input_db
read_spef -name slow_rc $rc_dir/slow.spef
read_spef -name fast_rc $rc_dir/fast.spef

# Port delays follow the built tree
set ::clock_tree_built 1
set sdc_dir [file dirname $sdc_file]
set scenes {}
foreach mode {func shift bist} {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow_rc
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast_rc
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
set_routing_layers -signal $signal_layers -clock $clock_layers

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

puts "Routed, extracted"
report_scenes

# -----------------------------------------------------------------------------
# ECO round
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
remove_fillers
set fill_count [expr {$cells_before - [llength [$block getInsts]]}]

# Nets that the round changes are timed on global routes until they are
# routed again, so a small slew and load margin stays for them
global_route -start_incremental

repair_design -slew_margin 5 -cap_margin 5

# -----------------------------------------------------------------------------
# Buffers at far macro pins
# -----------------------------------------------------------------------------

# The top row of stores faces the north band, so its inputs are driven from
# below across the macro, where no buffer can stand. The fast views allow
# only 0.38 ns at the SRAM inputs, and such a wire of 360 um came to 0.39 ns.
# Every input net whose driver lies farther than this from its macro pin
# gets a buffer at the pin, which the placer then moves onto the nearest row.
# It drives only the stub to the pin, so the smallest buffer serves (run 22:
# 280 such buffers, 2,017 um2 less than in size 4).
set pin_buffer_distance 300.0
set pin_buffer_cell     sg13g2_buf_1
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
# A macro input that repair leaves over its slew limit gets a buffer at the
# pin as well, since its edge is lost on the wire after a small driver that
# has no larger size (run 14: a nor2b_2 at 184 um from a BIST_WEN pin gave
# 0.684 ns against 0.595 ns)
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_pins 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
    continue
  }
  set sta_pin [get_pins -quiet $pin_name]
  if {[llength $sta_pin] != 1 || [sta::pin_direction $sta_pin] ne "input"} {
    continue
  }
  set inst [sta::sta_to_db_inst [$sta_pin instance]]
  if {[[$inst getMaster] getType] ne "BLOCK" || [lsearch -index 0 $far_pins $pin_name] >= 0} {
    continue
  }
  set iterm [$inst findITerm [lindex [split $pin_name /] end]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend far_pins [list $pin_name [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  incr slow_pins
}
puts "ECO slow macro pins $slow_pins"

foreach far $far_pins {
  lassign $far pin_name pin_x pin_y
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $pin_buffer_cell \
    -location [list $pin_x $pin_y] -buffer_name pin_buffer -net_name pin_net
}
puts "ECO pin buffers [llength $far_pins]"

# -----------------------------------------------------------------------------
# Buffers at the mode pins' pads
# -----------------------------------------------------------------------------

# Every mode holds scan_mode and bist_en by case analysis, so repair never
# sees their nets, while sign-off holds the input pad's output to its own
# slew limit of 1.2 ns. A pad whose loads lie farther than the pin buffer
# distance drives them through a buffer beside it (run 22: bist_en ran
# 2,989 um to its synchronizer and read 1.218 ns at the pad).
set mode_buffer_cell sg13g2_buf_4
set mode_buffers 0
foreach pad_name {u_pad_scan_mode u_pad_bist_en} {
  set pad_pin [[$block findInst $pad_name] findITerm p2c]
  lassign [$pad_pin getAvgXY] found pad_x pad_y
  set loads {}
  set farthest 0.0
  foreach iterm [[$pad_pin getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set farthest [expr {max($farthest, double(abs($x - $pad_x) + abs($y - $pad_y)) / $dbu)}]
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$farthest > $pin_buffer_distance} {
    insert_buffer -load_pins [get_pins $loads] -buffer_cell $mode_buffer_cell \
      -location [list [expr {double($pad_x) / $dbu}] [expr {double($pad_y) / $dbu}]] \
      -buffer_name mode_buffer -net_name mode_net
    incr mode_buffers
  }
}
puts "ECO mode pin buffers $mode_buffers"

# Setup aims at the margin in every path group
repair_timing -setup -setup_margin $eco_setup_margin

# Hold repair may use the kit's delay cells, which give in one cell what a
# chain of small buffers gives. Ends that meet the margin get no padding,
# which took 230 cells for four ends under it (run 22).
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
set_dont_use sg13g2_dlygate*

# The inputs of the SRAMs and pad cells, and the loads of the pad cells, get
# their diodes once the round's buffers have set their nets, so a pin that
# has a buffer beside it needs none (flow/antenna_diodes.tcl)
source flow/antenna_diodes.tcl
antenna_block_diodes $block
detailed_placement
global_route -end_incremental

set changed [expr {[llength [$block getInsts]] + $fill_count - $cells_before}]
puts "ECO cells added $changed"

proc eco_detailed_route {} {
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
    -output_drc [file rootname $::output_db].drc -verbose 1
  puts "router violations [drt::detailed_route_num_drvs]"
}
eco_detailed_route

# Gates that the routes bring near the antenna limit get diodes, and the
# router connects them; two more rounds take the gates that this moves.
# Clock gates get bridges first, since the tree is balanced by now.
set antenna_report [file rootname $output_db]_antenna.rpt
for {set round 1} {$round <= 3} {incr round} {
  set bridged [antenna_clock_bridges $block $antenna_report]
  global_route -start_incremental
  set added [antenna_ratio_diodes $block $antenna_report]
  if {$added > 0} {
    detailed_placement
  }
  global_route -end_incremental
  if {$added == 0 && $bridged == 0} {
    break
  }
  eco_detailed_route
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement
check_antennas
antenna_diode_report $block $antenna_report

write_db $output_db
write_def [file rootname $output_db].def
