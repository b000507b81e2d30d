# =============================================================================
# ir_estimate.tcl    static IR drop at estimated virus power
# =============================================================================

source flow/settings.tcl
source flow/settings_power.tcl

read_libraries $typical_libs
read_db $layout_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Estimated power
# =============================================================================

# Grid macros read and write every cycle, the rest is spread by cell area
set cells {}
set cell_area 0.0
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name eq $grid_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$grid_macro_mw * 1e-3}]
    set macro_power [expr {$macro_power + $grid_macro_mw}]
  } elseif {$name eq $background_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$background_macro_mw * 1e-3}]
    set macro_power [expr {$macro_power + $background_macro_mw}]
  } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells [list [$inst getName] $area]
    set cell_area [expr {$cell_area + $area}]
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
set logic_power [expr {$virus_power_mw - $macro_power}]
foreach cell $cells {
  lassign $cell name area
  set_pdnsim_inst_power -inst $name -power [expr {$logic_power * 1e-3 * $area / $cell_area}]
}
puts [format "Macro power   %6.1f mW" $macro_power]
puts [format "Logic power   %6.1f mW over %d cells" $logic_power [llength $cells]]

# =============================================================================
# Sources at the core supply pads
# =============================================================================

# One source on the inner edge of each pad, where its straps reach the ring
proc write_sources {file_name kind} {
  set channel [open $file_name w]
  set count 0
  foreach inst [$::block getInsts] {
    if {![regexp "^u_pad_${kind}_\[esw\]\\d+$" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set core [$::block getCoreArea]
    if {[$box dy] > [$box dx]} {
      set y [expr {([$box yMin] < [$core yMin] ? [$box yMax] : [$box yMin]) / double($::dbu)}]
    } else {
      set x [expr {([$box xMin] < [$core xMin] ? [$box xMax] : [$box xMin]) / double($::dbu)}]
    }
    puts $channel [format "%.3f, %.3f, 20, %.3f" $x $y [expr {$kind eq "vdd" ? $::supply_voltage : 0.0}]]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "no $kind pads for sources"
  }
  return $count
}

# =============================================================================
# Analysis
# =============================================================================

set worst_pct 0.0
foreach {net kind} {VDD vdd VSS vss} {
  set sources [write_sources $layout_dir/ir_$net.vsrc $kind]
  set_pdnsim_net_voltage -net $net -voltage [expr {$kind eq "vdd" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net -vsrc $layout_dir/ir_$net.vsrc \
    -voltage_file $layout_dir/ir_$net.csv -error_file $layout_dir/ir_$net.errors

  # Worst drop from the pin voltages
  set channel [open $layout_dir/ir_$net.csv]
  set worst 0.0
  foreach line [split [read $channel] \n] {
    set fields [split $line ,]
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} {
      continue
    }
    set drop [expr {$kind eq "vdd" ? $supply_voltage - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  set pct [expr {100.0 * $worst / $supply_voltage}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "IR %-4s %2d pad sources  worst %5.1f mV  %4.2f %% of %.2f V  (limit %.1f %%)" \
    $net $sources [expr {$worst * 1e3}] $pct $supply_voltage $ir_limit_pct]
}
puts [format "IR worst %.2f %% %s" $worst_pct [expr {$worst_pct <= $ir_limit_pct ? "within limit" : "OVER LIMIT"}]]
