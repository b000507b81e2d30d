# =============================================================================
# power_map.tcl    window power and static IR drop per rail
# =============================================================================

source flow/settings.tcl
source flow/settings_power.tcl

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set step       [setting_from_env POWER_STEP map]
set output_dir [required_env POWER_DIR]
if {$step ni {map sdf}} {
  error "POWER_STEP '$step' is neither map nor sdf"
}
file mkdir $output_dir

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

set input_db [setting_from_env POWER_DB $layout_dir/final.odb]
set mode     [setting_from_env POWER_MODE func]

# Power at the typical corner, the one the supply limit is written for
read_libraries $typical_libs
read_db $input_db

set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/$mode.sdc
set_propagated_clock [all_clocks]

# Sign-off's extraction of the final layout at the typical corner
set spef_file [setting_from_env POWER_SPEF [file dirname $input_db]/final_rc/typ.spef]
if {![file exists $spef_file]} {
  error "no parasitics at $spef_file"
}
read_spef $spef_file

# Delays of the timed activity run, at the same corner and extraction
if {$step eq "sdf"} {
  write_sdf -divider . -include_typ [required_env POWER_SDF]
  exit
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

set activity [required_env POWER_VCD]
set window   [required_env POWER_WINDOW]
set scope    [setting_from_env POWER_SCOPE occupancy_power_tb/bench/dut]

lassign $window from_ns to_ns
if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
  error "window '$window' is not two times in ns, the later last"
}
if {![file exists $activity] || [file size $activity] == 0} {
  error "activity file $activity is missing or empty"
}

read_window_activity $activity $scope $from_ns $to_ns

sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
  error "no pin takes its activity from $activity"
}

# Pins of cells without a timing model, the bond pads on the supplies, draw
# no power and are not counted as missing activity
set unannotated 0
set listed 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)/(\S+)$} $line -> instance_name pin_name]} {
    continue
  }
  incr listed
  set instance [get_cells -quiet $instance_name]
  if {$instance eq "" || [get_lib_cells -quiet -of_objects $instance] ne ""} {
    incr unannotated
  }
}
if {[regexp -line {^unannotated\s+(\d+)} $annotation -> reported] && $reported != $listed} {
  error "$reported pins are unannotated, but $listed are listed"
}
puts "unannotated pins of modelled cells $unannotated"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

report_power > $output_dir/power.rpt
report_power

# The scaled case multiplies every power below, and every current on the grid
set scaled [expr {[setting_from_env POWER_SCALE ""] ne ""}]
set scale  [setting_from_env POWER_SCALE 1]
if {![string is double -strict $scale] || $scale <= 0.0} {
  error "POWER_SCALE '$scale' is not a positive factor"
}

sta::redirect_string_begin
report_power -format json -digits 4
set groups [sta::redirect_string_end]

proc json_value {text group field} {
  set pattern [format {"%s": [{][^}]*"%s": ([-+.eE0-9]+)} $group $field]
  if {![regexp $pattern $text -> value]} {
    error "no $group $field in the power report"
  }
  return $value
}

# Every SRAM must have internal power from its Liberty, else the grid's
# current map misses its largest loads.
set macros [get_cells -filter "ref_name == $background_master || ref_name == $grid_master"]
if {[llength $macros] == 0} {
  error "no SRAM instances found"
}
sta::redirect_string_begin
report_power -instances $macros -format json -digits 4
set macro_text [sta::redirect_string_end]
set macro_rows [regexp -all -inline {"name": "([^"]+)",\s*"internal": ([-+.eE0-9]+),\s*"switching": ([-+.eE0-9]+),\s*"leakage": ([-+.eE0-9]+),\s*"total": ([-+.eE0-9]+)} $macro_text]

set macro_power 0.0
set macro_lines {}
set idle_macros 0
foreach {match name internal switching leakage total} $macro_rows {
  set macro_power [expr {$macro_power + $total}]
  lappend macro_lines [format "macro %-60s %8.3f mW  internal %8.3f mW" $name [expr {$total * $scale * 1e3}] \
    [expr {$internal * $scale * 1e3}]]
  if {$internal <= 0.0} {
    incr idle_macros
  }
}
if {[llength $macro_lines] != [llength $macros]} {
  error "power of [llength $macro_lines] of [llength $macros] SRAMs reported"
}
if {$idle_macros == [llength $macros]} {
  error "no SRAM has internal power: their Liberty power is not annotated"
}

set total_power [json_value $groups Total total]
if {$total_power <= 0.0} {
  error "total power is zero"
}

# -----------------------------------------------------------------------------
# Scaled currents
# -----------------------------------------------------------------------------

# The grid analysis takes the power of an instance set here in place of its
# own, so each one with power is set to its own times the factor. Their sum
# must then be the scaled total, else some load kept its own current.
if {$scaled} {
  set corner [sta::cmd_corner]
  set scaled_power 0.0
  set scaled_count 0
  foreach cell [get_cells *] {
    set power [lindex [sta::instance_power $cell $corner] 3]
    if {$power <= 0.0} {
      continue
    }
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr {$power * $scale}]
    set scaled_power [expr {$scaled_power + $power * $scale}]
    incr scaled_count
  }
  if {abs($scaled_power - $total_power * $scale) > 1e-3 * $total_power * $scale} {
    error [format "instances scaled to %.4f mW, the total scaled is %.4f mW" \
      [expr {$scaled_power * 1e3}] [expr {$total_power * $scale * 1e3}]]
  }
  puts [format "scaled %d instances by %s to %.4f mW" $scaled_count $scale [expr {$scaled_power * 1e3}]]
}

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------

# Feed points as the sign-off configuration lists them, one line a net
set sources_file [required_env POWER_SOURCES]
set channel [open $sources_file]
set source_text [read $channel]
close $channel

proc feed_points {text net} {
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> list]} {
    error "no sources.$net line in the feed point list"
  }
  set points [regexp -all -inline {\["(\w+)", ([-.0-9]+), ([-.0-9]+)\]} $list]
  if {[llength $points] == 0} {
    error "sources.$net lists no point"
  }
  return $points
}

# SRAM outlines and supply pin shapes in um, for the maps of the macro field
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro_names {}
set channel [open $output_dir/macros.txt w]
puts $channel "dbu $dbu"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $background_master $grid_master]} {
    continue
  }
  lappend macro_names [$inst getName]
  set name [string map {\\ {}} [$inst getName]]
  set box  [$inst getBBox]
  puts $channel [format "outline %s %.3f %.3f %.3f %.3f" $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      puts $channel [format "shape %s %s %s %s %.3f %.3f %.3f %.3f" $name [[$iterm getNet] getName] \
        [[$iterm getMTerm] getName] [$layer getName] [expr {double([$rect xMin]) / $dbu}] \
        [expr {double([$rect yMin]) / $dbu}] [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
    }
  }
}
close $channel

# A source is a square this wide, centred on the ring point
set source_size 10.0

set ir_lines {}
set pin_lines {}
foreach net {VDD VSS} volts [list $supply_voltage 0.0] {
  set vsrc_file $output_dir/ir_$net.vsrc
  set channel [open $vsrc_file w]
  set count 0
  foreach {match layer x y} [feed_points $source_text $net] {
    puts $channel [format "%.3f, %.3f, %.1f, %.3f" $x $y $source_size $volts]
    incr count
  }
  close $channel

  set voltage_file $output_dir/ir_$net.csv
  file delete -force $voltage_file
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $vsrc_file \
    -voltage_file $voltage_file -error_file $output_dir/ir_$net.errors

  # The voltage file holds the pins of cells and SRAMs alone. The grid with
  # its loads and sources goes out as a deck, whose solution gives the
  # nodes of the SRAM pins and straps on every layer.
  write_pg_spice -net $net -vsrc $vsrc_file $output_dir/grid_$net.sp

  set expected_pins 0
  foreach name $macro_names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
        incr expected_pins
      }
    }
  }

  # Worst drop and its place from the pin voltages
  if {![file exists $voltage_file]} {
    error "no voltage file written for $net"
  }
  set channel [open $voltage_file]
  gets $channel header
  set nodes 0
  set macro_pins 0
  set worst -1.0
  set worst_place {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y node_volts
    if {![string is double -strict $node_volts] || ![string is double -strict $x]} {
      close $channel
      error "unreadable line in $voltage_file: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply_voltage - $node_volts : $node_volts}]
    if {$drop < -1e-6 || $drop > $supply_voltage} {
      close $channel
      error "$net node at $x $y has [format %.4f $node_volts] V, outside the supply range"
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_place [list $x $y [lindex $fields 0]]
    }
    if {[lindex $fields 0] in $macro_names} {
      lappend pin_lines [format "pin %s %s %s %.4f" $net [string map {\\ {}} [lindex $fields 0]] \
        [lindex $fields 1] [expr {$drop * 1e3}]]
      incr macro_pins
    }
    incr nodes
  }
  close $channel
  if {$nodes == 0} {
    error "$voltage_file holds no node"
  }
  if {$macro_pins != $expected_pins} {
    error "$voltage_file holds $macro_pins SRAM supply pins of $net, the SRAMs have $expected_pins"
  }
  set pct [expr {100.0 * $worst / $supply_voltage}]
  lappend ir_lines [format "ir %s worst_mv %.3f worst_pct %.4f nodes %d sources %d at %s %s %s" \
    $net [expr {$worst * 1e3}] $pct $nodes $count {*}$worst_place]
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set channel [open $output_dir/result.txt w]
puts $channel [format "window_ns %.0f %.0f" $from_ns $to_ns]
puts $channel "mode $mode"
puts $channel "corner typ_1p20V_25C"
puts $channel "cell_library [lindex $typical_libs 0]"
puts $channel "annotated_pins $annotated"
puts $channel "unannotated_pins $unannotated"
if {$scaled} {
  puts $channel "power_scale $scale"
  puts $channel [format "power_unscaled_mw %.4f" [expr {$total_power * 1e3}]]
}
foreach field {total internal switching leakage} {
  puts $channel [format "power_%s_mw %.4f" $field [expr {[json_value $groups Total $field] * $scale * 1e3}]]
}
foreach group {Sequential Combinational Clock Macro Pad} {
  puts $channel [format "group_%s_mw %.4f" [string tolower $group] \
    [expr {[json_value $groups $group total] * $scale * 1e3}]]
}
puts $channel [format "power_macro_mw %.4f" [expr {$macro_power * $scale * 1e3}]]
foreach line $macro_lines {
  puts $channel $line
}
foreach line $ir_lines {
  puts $channel $line
}
foreach line $pin_lines {
  puts $channel $line
}
close $channel

foreach line $ir_lines {
  puts $line
}
puts [format "power total %.3f mW, SRAMs %.3f mW" [expr {$total_power * $scale * 1e3}] \
  [expr {$macro_power * $scale * 1e3}]]
