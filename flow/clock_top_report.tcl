# =============================================================================
# clock_top_report.tcl    clock latency by top-level segment and tap
# =============================================================================

source flow/settings.tcl
source flow/settings_clock.tcl

proc fail {message} {
  puts "CLOCK TOP FAIL: $message"
  exit 1
}

set corner   [setting_from_env CORNER     slow]
set input_db [setting_from_env CLOCK_DB   $layout_dir/final.odb]
set spef_dir [setting_from_env SPEF_DIR   $layout_dir/final_rc]

array set corner_libs [list slow $slow_libs fast $fast_libs]
read_libraries $corner_libs($corner)
read_db $input_db
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# SPEF_DIR=estimate judges the database of the clock tree stage
if {$spef_dir eq "estimate"} {
  source $platform/setRC.tcl
  top_metal_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics $spef_dir/$corner.spef
  if {![file exists $parasitics]} {
    fail "no parasitics at $parasitics"
  }
  read_spef $parasitics
}
puts "clock top run $input_db parasitics $parasitics corner $corner, rising edge, no derates"

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no arrival at $pin"
  }
  return $value
}

# Cells of the top level
set root [$block findInst clock_top_root]
if {$root eq "NULL"} {
  fail "no clock_top_root in $input_db"
}
set taps {}
set ribs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_top_tap_(macro)?[0-9]+$} $name]} {
    lappend taps $inst
  } elseif {[regexp {^clock_top_rib_[0-9]+$} $name]} {
    lappend ribs $inst
  }
}
if {[llength $taps] == 0 || [llength $ribs] == 0} {
  fail "no taps or ribs in $input_db"
}
set pad_arrival  [arrival clock_top_root/A]
set root_arrival [arrival clock_top_root/X]
puts [format "segment pad   %.3f ns  (pad to the root's input)" $pad_arrival]
puts [format "segment root  %.3f ns  (root cell)" [expr {$root_arrival - $pad_arrival}]]
set rib_inputs [lmap rib $ribs {arrival [$rib getName]/A}]
set rib_outputs [lmap rib $ribs {arrival [$rib getName]/X}]
puts [format "segment spine %.3f to %.3f ns  (root output to the rib inputs)" \
  [expr {[tcl::mathfunc::min {*}$rib_inputs] - $root_arrival}] [expr {[tcl::mathfunc::max {*}$rib_inputs] - $root_arrival}]]
puts [format "segment rib   %.3f to %.3f ns  (rib cells)" \
  [tcl::mathfunc::min {*}[lmap in $rib_inputs out $rib_outputs {expr {$out - $in}}]] \
  [tcl::mathfunc::max {*}[lmap in $rib_inputs out $rib_outputs {expr {$out - $in}}]]]

# Sinks below each tap, and the delay cells in front of it
source flow/clock_top.tcl
set all_flops {}
set all_macros {}
set tap_rows {}
foreach tap $taps {
  set name [$tap getName]
  set input_pin [$tap findITerm A]
  set delay_cells 0
  set driver [$input_pin getNet]
  while {1} {
    set source {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![string match clock_top_delay* [$source getName]]} {
      break
    }
    incr delay_cells
    set driver [[$source findITerm A] getNet]
  }
  set rib_name [[lindex [lmap iterm [$driver getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0] getInst]
  set tap_in  [arrival $name/A]
  set tap_out [arrival $name/X]
  set arrivals {}
  set macros 0
  foreach pin [clock_top_sinks_below [[$tap findITerm X] getNet]] {
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
      continue
    }
    set value [arrival $pin]
    lappend arrivals $value
    if {[regexp {/[AB]_(BIST_)?CLK$} $pin]} {
      lappend all_macros $value
      incr macros
    } else {
      lappend all_flops $value
    }
  }
  if {[llength $arrivals] == 0} {
    fail "tap $name has no core_clk sinks"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend tap_rows [format "tap %-26s sinks %4d macro pins %2d delay cells %2d  tap in %.3f out %.3f  leaf %.3f  sinks %.3f to %.3f mean %.3f" \
    $name [llength $arrivals] $macros $delay_cells $tap_in $tap_out \
    [expr {$mean - $tap_out}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}
foreach row [lsort $tap_rows] {
  puts $row
}
set all [concat $all_flops $all_macros]
puts [format "core_clk flops  %4d  %.3f to %.3f ns, mean %.3f" [llength $all_flops] \
  [tcl::mathfunc::min {*}$all_flops] [tcl::mathfunc::max {*}$all_flops] \
  [expr {[tcl::mathop::+ {*}$all_flops] / [llength $all_flops]}]]
puts [format "core_clk macros %4d  %.3f to %.3f ns" [llength $all_macros] \
  [tcl::mathfunc::min {*}$all_macros] [tcl::mathfunc::max {*}$all_macros]]
puts [format "core_clk spread over flops and macro pins %.3f ns" \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
